# Stage reports after the clock tree: slack at each corner, clock latency and
# spread, the macros against their registers, electrical checks and cells.

# Worst and total negative slack and the failing endpoints (ps).
proc corner_slack {corner path_delay} {
    set worst 0.0
    set total 0.0
    set count 0
    foreach end [find_timing_paths -scenes $corner -path_delay $path_delay -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
    }
    if {$count == 0} {
        set worst ""
        foreach end [find_timing_paths -scenes $corner -path_delay $path_delay -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return [list $worst $total $count]
}

# Register clock pins of one clock and their mean latency at each corner, as
# the port budgets count it (midway between early and late).
proc clock_spread {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set rows {}
    dict for {corner mean} $means {
        set values {}
        dict for {pin corners} $pins {
            lappend values [dict get $corners $corner]
        }
        set values [lsort -real $values]
        set count [llength $values]
        lappend rows [list $corner [llength $values] [lindex $values 0] [lindex $values [expr {$count / 20}]] \
            $mean [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
    }
    return $rows
}

proc pin_latency {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [dict get $times $clock $corner]
}

# The registers that feed a macro or take its read data, by the worst path
# through each of its pins.
proc macro_registers {macro} {
    set registers {}
    foreach end [find_timing_paths -path_delay max -to [get_pins -of_objects $macro -filter "direction == input"] \
            -group_path_count 5000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        if {![get_property $start is_port]} {
            lappend registers [get_cells -of_objects $start]
        }
    }
    foreach end [find_timing_paths -path_delay max -from [get_pins -of_objects $macro -filter "direction == output"] \
            -group_path_count 5000 -endpoint_path_count 1] {
        set finish [get_property $end endpoint]
        if {![get_property $finish is_port]} {
            lappend registers [get_cells -of_objects $finish]
        }
    }
    return [lsort -unique $registers]
}

# Each macro against those registers.
proc macro_spread {corner} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set rows {}
    foreach macro [get_cells -hierarchical *u_macro] {
        set clock_pin [get_pins -of_objects $macro -filter "is_clock==1"]
        set macro_time [pin_latency $clock_pin core_clk $corner]
        set offsets {}
        foreach register [macro_registers $macro] {
            set register_pin [get_pins -quiet -of_objects $register -filter "is_clock==1"]
            if {$register_pin eq "" || ![dict exists $pins $register_pin]} {
                continue
            }
            lappend offsets [expr {[sta::time_sta_ui [dict get $pins $register_pin $corner]] - [sta::time_sta_ui $macro_time]}]
        }
        set offsets [lsort -real $offsets]
        lappend rows [list [get_full_name $macro] [sta::time_sta_ui $macro_time] [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
    }
    return $rows
}

proc report_stage_timing {stage} {
    global report_dir flow_corners
    set file [file join $report_dir ${stage}_summary.txt]
    set handle [open $file w]

    puts $handle "SLACK (ps)"
    puts $handle [format "%-6s %10s %12s %8s %10s %12s %8s" corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
    foreach corner $flow_corners {
        lassign [corner_slack $corner max] setup_worst setup_total setup_count
        lassign [corner_slack $corner min] hold_worst hold_total hold_count
        puts $handle [format "%-6s %10.1f %12.1f %8d %10.1f %12.1f %8d" $corner \
            $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
    }

    # The shift SDC has scan_clk alone, and the latency and macro sections
    # are the functional clocks'.
    set functional [expr {[get_clocks -quiet core_clk] ne ""}]
    puts $handle "\nCLOCK LATENCY AT THE REGISTERS (ps, mean of early and late)"
    puts $handle [format "%-8s %-6s %6s %7s %7s %7s %7s %7s" clock corner sinks min p5 mean p95 max]
    foreach clock [expr {$functional ? {core_clk cfg_clk} : {}}] {
        foreach row [clock_spread $clock] {
            lassign $row corner count low p5 mean p95 high
            puts $handle [format "%-8s %-6s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $corner $count \
                [sta::time_sta_ui $low] [sta::time_sta_ui $p5] [sta::time_sta_ui $mean] \
                [sta::time_sta_ui $p95] [sta::time_sta_ui $high]]
        }
    }

    # Sign-off bounds the slew at every register clock pin at the typical
    # corner, which the flow does not load, so the worst of its corners is
    # shown against that bound.
    set slews {}
    foreach pin [get_pins -hierarchical -filter "is_clock==1 && direction == input"] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            lappend slews $slew
        }
    }
    set slews [lsort -real $slews]
    set over 0
    foreach slew $slews {
        if {$slew > 60.0} {
            incr over
        }
    }
    puts $handle "\nCLOCK SLEW AT THE CLOCK PINS (ps, worst corner)"
    puts $handle [format "%d pins, median %.1f, p99 %.1f, max %.1f, %d over 60" [llength $slews] \
        [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews [expr {[llength $slews] * 99 / 100}]] \
        [lindex $slews end] $over]

    puts $handle "\nMACROS AGAINST THEIR REGISTERS, SLOW CORNER (register minus macro, ps)"
    puts $handle [format "%-56s %8s %9s %8s %8s" macro latency registers least most]
    foreach row [expr {$functional ? [macro_spread slow] : {}}] {
        lassign $row name latency count low high
        puts $handle [format "%-56s %8.1f %9d %8.1f %8.1f" $name $latency $count $low $high]
    }

    puts $handle "\nELECTRICAL"
    close $handle
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file

    set counts [dict create L 0 R 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    set handle [open $file a]
    dict for {vt count} $counts {
        puts $handle [format "%-4s %6d cells %5.1f %%" ${vt}VT $count [expr {100.0 * $count / $total}]]
    }
    close $handle

    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        -format full_clock_expanded > [file join $report_dir ${stage}_setup_paths.txt]
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        > [file join $report_dir ${stage}_hold_paths.txt]
    puts [exec cat $file]
}
