set check_name VT
source [file join [file dirname [info script]] physical_setup.tcl]
read_db [final_database]
set block [ord::get_db_block]

set slvt_limit_pct 32.0

# CELLS BY THRESHOLD
# Every standard cell counts but taps, fillers and decaps, which have no
# function.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        lappend unknown $master
        continue
    }
    dict incr counts $flavour
}
foreach master [lsort -unique $unknown] {
    fail "$master has no threshold suffix"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    stop "no standard cells"
}

set report [open [file join $report_dir vt.txt] w]
puts $report [format "%-5s %8s %7s" vt cells %]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts $report [format "%-5s %8d %7.2f" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts $report [format "%-5s %8d" all $total]
close $report
puts [exec cat [file join $report_dir vt.txt]]

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit_pct} {
    fail [format "SLVT is %.2f %% of the cells, at most %.0f %% allowed" $share $slvt_limit_pct]
} else {
    pass [format "SLVT %.2f %% of %d cells, at most %.0f %%" $share $total $slvt_limit_pct]
}

verdict
