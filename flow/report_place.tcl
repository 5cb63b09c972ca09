set report_dir [file join $build_dir reports]
estimate_parasitics -placement

# SUMMARY
report_tns > [file join $report_dir place_summary.txt]
report_wns >> [file join $report_dir place_summary.txt]
report_worst_slack -min >> [file join $report_dir place_summary.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $report_dir place_summary.txt]
report_design_area >> [file join $report_dir place_summary.txt]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} \
    -format full_clock_expanded > [file join $report_dir place_paths.txt]

# BY UNIT
# Every endpoint within 100 ps of failing is charged to the unit of its
# register (or to the ports), with the unit of its startpoint, so that each
# RTL owner sees the paths that end or start in the unit.
proc unit_of {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[string first / $name] < 0} {
        return ports
    }
    set unit [lindex [split $name /] 0]
    if {[string match *u_macro* $name]} {
        return "$unit (macro)"
    }
    return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100]
set units [dict create]
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set key "[unit_of $finish] <- [unit_of $start]"
    set slack [get_property $end slack]
    if {![dict exists $units $key]} {
        dict set units $key [list 0 $slack [get_full_name $start] [get_full_name $finish]]
    }
    lassign [dict get $units $key] count worst from to
    incr count
    if {$slack < $worst} {
        set worst $slack
        set from [get_full_name $start]
        set to [get_full_name $finish]
    }
    dict set units $key [list $count $worst $from $to]
}

set rows {}
dict for {key value} $units {
    lappend rows [list $key {*}$value]
}
set handle [open [file join $report_dir place_units.txt] w]
puts $handle [format "%-52s %9s %10s  %s" "endpoint unit <- startpoint unit" "near" "worst ps" "worst path"]
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst from to
    puts $handle [format "%-52s %9d %10.1f  %s -> %s" $key $count $worst $from $to]
}
close $handle

# BANK READ CYCLE
# Macro to register paths of each bank: the read data of the pointer and
# combining macros through tag compare and merge.
set handle [open [file join $report_dir place_bank_read.txt] w]
foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    if {![string match *gen_bank* $name]} {
        continue
    }
    set worst [find_timing_paths -path_delay max -from [get_pins -of_objects $macro -filter "direction == output"] -group_path_count 1]
    foreach end $worst {
        puts $handle [format "%-60s %8.1f ps  to %s" $name [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    }
}
close $handle

# THRESHOLD VOLTAGES
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
set handle [open [file join $report_dir place_summary.txt] a]
dict for {vt count} $counts {
    puts $handle [format "%-3s %6d cells %5.1f %%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
close $handle

foreach file {place_summary.txt place_units.txt place_bank_read.txt} {
    puts [exec cat [file join $report_dir $file]]
}
