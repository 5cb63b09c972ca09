read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# TWO CELLS IN FIVE SWAPPED TO SLVT
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
        continue
    }
    if {[incr index] % 5 < 2} {
        set twin [[ord::get_db] findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
}

write_db $::env(FAULT_OUT)
