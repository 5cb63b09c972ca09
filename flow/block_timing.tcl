set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set handoff_dir [file join $build_dir handoff]
read_db [file join $build_dir results asap7 pbc base 6_final.odb]

# CONSTRAINTS
# Clocks, case analysis, exceptions, loads and derates of the hand-off SDC.
# Port delays and driving cells are left out: each port is timed here against
# an ideal clock edge at time zero, as the timing model counts its arcs.
set handle [open [file join $handoff_dir pbc_func.sdc]]
set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle
set loads {}
foreach line [lsearch -all -inline -regexp $lines {^set_load -pin_load}] {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.+)\}\]} $line -> load port]} {
        dict set loads $port $load
    }
}
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_input_delay|set_output_delay)}]
set block_sdc [file join $build_dir reports block_timing_$corner.sdc]
set handle [open $block_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $block_sdc
read_spef [file join $handoff_dir pbc.spef]

# PORT REFERENCES
# An arrival counts from the launching edge, which OpenSTA moves to the
# latest edge before the capture. Inputs therefore launch from a virtual clock
# at the longest period and outputs are captured by one at the shortest, so
# that every launch is at time zero. The registers are all rising-edge.
set periods {}
foreach clock [all_clocks] {
    lappend periods [get_property $clock period]
}
create_clock -name input_reference -period [tcl::mathfunc::max {*}$periods]
create_clock -name output_reference -period [tcl::mathfunc::min {*}$periods]
set_input_delay 0 -clock input_reference [all_inputs -no_clocks]
set_output_delay 0 -clock output_reference [all_outputs]

# Ports named by an exception of the SDC.
set exception_names {}
foreach line [lsearch -all -inline -regexp $kept {^\s*set_(false_path|max_delay|min_delay|multicycle_path)}] {
    foreach {-> names} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        lappend exception_names {*}$names
    }
}
set plain_inputs {}
set exception_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $exception_names} {
        lappend exception_inputs $port
    } else {
        lappend plain_inputs $port
    }
}
set clocks {}
foreach clock [all_clocks] {
    if {[get_name $clock] ni {input_reference output_reference}} {
        lappend clocks [get_name $clock]
    }
}

set registers [get_pins -of_objects [all_registers -cells] -filter "is_clock == 1"]
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "is_clock == 1"]
set clock_sinks [concat $registers $macro_clock_pins]

# Setup or hold of the port at the start of a path end, against the clock
# edge at the clock port.
proc end_figure {end check} {
    set data [$end data_arrival_time]
    set latency [$end target_clk_delay]
    if {$check eq "setup"} {
        return [expr {$data - $latency + [$end margin]}]
    }
    return [expr {$latency - $data + [$end margin]}]
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# Every figure of one pass, keyed by check, port, clock and edge.
proc measure {} {
    global clock_sinks clocks plain_inputs exception_inputs
    set found {}

    # INPUTS
    # The setup or hold of a port is its slack taken from a constant, which
    # the worst path end gives for each capture clock, with the other clocks'
    # paths cut. Ports under an exception take their path ends one by one,
    # since their required time differs and their worst end can be an
    # unclocked pin of a max-delay bound.
    foreach clock $clocks {
        set others [lsearch -all -inline -not -exact $clocks $clock]
        if {[llength $others]} {
            set_false_path -from [get_clocks input_reference] -to [get_clocks $others]
        }
        foreach {check delay_type} {setup max hold min} {
            set ends [find_timing_paths -from $plain_inputs -to [get_clocks $clock] -path_delay $delay_type \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set offset [expr {[end_figure $end $check] + [$end slack]}]
            foreach port $plain_inputs {
                foreach edge {rise fall} {
                    # OpenSTA gives a slack of exactly zero where no
                    # constrained path starts.
                    set slack [get_property $port slack_${delay_type}_$edge]
                    if {$slack eq "" || $slack == 0.0 || abs($slack) > 1e20} {
                        continue
                    }
                    dict set found [list $check [get_full_name $port] $clock $edge] \
                        [expr {$offset - [sta::time_ui_sta $slack]}]
                }
            }
        }
        if {[llength $others]} {
            unset_path_exceptions -from [get_clocks input_reference] -to [get_clocks $others]
        }
    }
    foreach port $exception_inputs {
        foreach {edge from_option} {rise -rise_from fall -fall_from} {
            foreach {check delay_type} {setup max hold min} {
                foreach end [find_timing_paths $from_option $port -path_delay $delay_type \
                    -group_path_count 20 -endpoint_path_count 1] {
                    set clock [$end target_clk]
                    if {$clock eq "NULL"} {
                        continue
                    }
                    set key [list $check [get_full_name $port] [get_name $clock] $edge]
                    set value [end_figure $end $check]
                    if {![dict exists $found $key] || $value > [dict get $found $key]} {
                        dict set found $key $value
                    }
                }
            }
        }
    }

    # OUTPUTS
    # Clock to output, and the delay of the wire from the output's driver to
    # the pin, which the model cannot hold: it lumps the net into the
    # driver's load.
    foreach {edge to_option} {rise -rise_to fall -fall_to} {
        foreach {check delay_type} {output_max max output_min min} {
            set ends [find_timing_paths $to_option [all_outputs] -path_delay $delay_type \
                -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                set clock [sta::path_end_property $end startpoint_clock]
                if {$clock eq "" || $clock eq "NULL"} {
                    continue
                }
                set port [get_full_name [$end pin]]
                set key [list $check $port [get_name $clock] $edge]
                dict set found $key [$end data_arrival_time]
                if {$check eq "output_max"} {
                    set points [sta::path_end_property $end points]
                    set wire [expr {[sta::path_property [lindex $points end] arrival]
                        - [sta::path_property [lindex $points end-1] arrival]}]
                    dict set found [list output_wire $port [get_name $clock] $edge] [sta::time_ui_sta $wire]
                }
            }
        }
    }

    # CLOCK LATENCY
    # Register and macro clock pins, by the edge at the clock port.
    foreach pin $clock_sinks {
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
                        continue
                    }
                    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
                    set key [list latency_$side $clock $clock $source_edge]
                    if {![dict exists $found $key]
                        || ($side eq "min" && $latency < [dict get $found $key])
                        || ($side eq "max" && $latency > [dict get $found $key])} {
                        dict set found $key $latency
                    }
                }
                $paths finish
            }
        }
    }
    return $found
}

# With the SDC's derates, as the block was signed off, then without them, as
# the timing model is written.
set derated [measure]
unset_timing_derate
set nominal [measure]

# REPORT
set report [file join $build_dir reports block_timing_$corner.txt]
set handle [open $report w]
puts $handle "# check port clock edge nominal_ps derated_ps load_ff"
foreach key [lsort [dict keys $nominal]] {
    lassign $key check port clock edge
    set load 0
    if {[dict exists $loads $port]} {
        set load [dict get $loads $port]
    }
    set with_derates nan
    if {[dict exists $derated $key]} {
        set with_derates [ps [dict get $derated $key]]
    }
    puts $handle "$check $port $clock $edge [ps [dict get $nominal $key]] $with_derates $load"
}
close $handle
utl::report "[dict size $nominal] figures of the routed block at the $corner corner in $report"
