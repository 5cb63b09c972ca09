read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ONE M7 VDD STRAP REMOVED
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {!$removed && ![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            odb::dbSBox_destroy $box
            set removed 1
        }
    }
}

# A SIGNAL ON M8
# The record valid net gets a special wire across the die on the power layer.
set net [[$block findBTerm prim_valid] getNet]
$net setSpecial
set swire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbSBox_create $swire [$tech findLayer M8] [$die xMin] $y [$die xMax] [expr {$y + 288}] STRIPE

write_db $::env(FAULT_OUT)
