set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# METHOD
# tree: leaf by leaf in a walk of the clock tree (below). latency: windows of
# the chain's course in steps of clock latency, the order of run
# dr24-closure. SCAN_ORDER_METHOD names the other one for a trial.
set scan_order_method tree
if {[info exists ::env(SCAN_ORDER_METHOD)] && $::env(SCAN_ORDER_METHOD) ne ""} {
    set scan_order_method $::env(SCAN_ORDER_METHOD)
}
if {$scan_order_method ni {tree latency}} {
    utl::error FLW 63 "unknown scan order method $scan_order_method"
}

# CHAINS AS STITCHED
# Each chain is followed back from scan_out[i] to scan_in[i]. The buffers and
# inverters that placement put between its flops are noted, so that those
# left without a load can go once the chain is stitched again.
proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set load [lindex [$net getBTerms] 0]
    set flops {}
    set between {}
    while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 60 "scan chain $index breaks at net [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[llength $flops] == 0} {
                set tail_load $load
            }
            set flops [linsert $flops 0 $inst]
            set load [$inst findITerm SI]
            set head_net [$load getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            if {[llength $flops] > 0} {
                lappend between $inst
            }
            set load [$inst findITerm A]
        } else {
            utl::error FLW 61 "scan chain $index passes through [$inst getName] ($master)"
        }
        set net [$load getNet]
    }
    return [list $flops $head_net $tail_load $between]
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Clock latency of every register at the slow corner, by instance, for both
# clocks. The configuration chains keep to their own tree.
set register_latency {}
foreach clock {core_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
        dict set register_latency [sta::sta_to_db_inst [get_cells -of_objects $pin]] \
            [sta::time_sta_ui [dict get $corners slow]]
    }
}
proc latency_of {inst} {
    global register_latency
    if {![dict exists $register_latency $inst]} {
        utl::error FLW 62 "[$inst getName] has no clock latency"
    }
    return [dict get $register_latency $inst]
}

# Shift hold is at risk wherever a flop's clock comes later than the clock of
# the flop that feeds it, by more than about a clock-to-output delay.
proc late_steps {flops limit} {
    set count 0
    set worst 0.0
    set previous ""
    foreach flop $flops {
        set latency [latency_of $flop]
        if {$previous ne ""} {
            set step [expr {$latency - $previous}]
            if {$step > $limit} {
                incr count
            }
            set worst [expr {max($worst, $step)}]
        }
        set previous $latency
    }
    return [list $count $worst]
}

# ORDER
# A chain keeps its flops. They are taken in windows of scan_window along the
# chain's south-to-north course, and within a window in steps of
# scan_step_limit of clock latency from the latest to the earliest, so that a
# shift path mostly runs from a later clock to an earlier one. Within a step
# each next flop is the nearest one left. The chain's first
# and last flops are the ones within scan_end_reach of the old ends whose
# clocks lie nearest the mean of the port registers, because scan_in and
# scan_out are core_clk ports in func.
proc chain_ends {flops mean} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ends {}
    foreach old [list [lindex $flops 0] [lindex $flops end]] {
        lassign [$old getLocation] old_x old_y
        set best ""
        foreach flop $flops {
            if {$flop in $ends} {
                continue
            }
            lassign [$flop getLocation] x y
            if {hypot($x - $old_x, $y - $old_y) > $::scan_end_reach * $dbu} {
                continue
            }
            set error [expr {abs([latency_of $flop] - $mean)}]
            if {$best eq "" || $error < [lindex $best 1]} {
                set best [list $flop $error]
            }
        }
        lappend ends [lindex $best 0]
    }
    return $ends
}

proc order_chain {flops mean window} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ends [chain_ends $flops $mean]
    set groups [dict create]
    foreach flop $flops {
        if {$flop ni $ends} {
            lassign [$flop getLocation] x y
            set key [list [expr {$y / round($window * $dbu)}] [expr {-int(floor([latency_of $flop] / $::scan_step_limit))}]]
            dict lappend groups $key [list $flop $x $y]
        }
    }
    set middle_flops {}
    lassign [[lindex $ends 0] getLocation] at_x at_y
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $groups]]] {
        set members [dict get $groups $key]
        while {[llength $members] > 0} {
            set nearest 0
            set best ""
            set index 0
            foreach member $members {
                lassign $member flop x y
                set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            lassign [lindex $members $nearest] flop at_x at_y
            lappend middle_flops $flop
            set members [lreplace $members $nearest $nearest]
        }
    }
    return [concat [lindex $ends 0] $middle_flops [lindex $ends 1]]
}

# CLOCK TREE ORDER
# Each register's clock is followed up the tree, from the cell that drives
# its clock pin (a gate copy or a buffer) through every buffer and gate to
# the root. A leaf is the cell that drives the clock pin; every cell above it
# is a node, and a node's latency is the mean of the registers below it.
proc clock_path {flop} {
    global clock_path_of_net
    set net [[$flop findITerm CLK] getNet]
    set start $net
    if {[info exists clock_path_of_net($start)]} {
        return $clock_path_of_net($start)
    }
    set path {}
    while {$net ne "NULL" && [llength $path] < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set path [linsert $path 0 $inst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            break
        }
        set net [$input getNet]
    }
    set clock_path_of_net($start) $path
    return $path
}

# The chain runs leaf by leaf in a depth-first walk of the tree, and at each
# node its branches are taken from the latest to the earliest. Neighbours on
# one leaf share all of their clock path but the last wire, and a step
# between leaves shares it down to the node where the two branches part, so
# the derate of the clock paths that the two flops do not share (the part
# that common path pessimism removal does not credit) covers a short stretch
# of tree only. Within a leaf each next flop is the nearest one left.
proc compare_paths {a b} {
    global node_latency
    set length [expr {min([llength $a], [llength $b])}]
    for {set level 0} {$level < $length} {incr level} {
        set node_a [lindex $a $level]
        set node_b [lindex $b $level]
        if {$node_a ne $node_b} {
            set latency_a $node_latency($node_a)
            set latency_b $node_latency($node_b)
            if {$latency_a > $latency_b} {
                return -1
            } elseif {$latency_a < $latency_b} {
                return 1
            }
            return [string compare [$node_a getName] [$node_b getName]]
        }
    }
    return [expr {[llength $a] - [llength $b]}]
}

proc order_chain_tree {flops mean} {
    global node_latency
    set ends [chain_ends $flops $mean]
    set leaves [dict create]
    foreach flop $flops {
        set path [clock_path $flop]
        foreach node $path {
            set node_latency_sum($node) [expr {[info exists node_latency_sum($node)] ? $node_latency_sum($node) + [latency_of $flop] : [latency_of $flop]}]
            set node_count($node) [expr {[info exists node_count($node)] ? $node_count($node) + 1 : 1}]
        }
        if {$flop ni $ends} {
            lassign [$flop getLocation] x y
            dict lappend leaves $path [list $flop $x $y]
        }
    }
    foreach node [array names node_count] {
        set node_latency($node) [expr {$node_latency_sum($node) / $node_count($node)}]
    }
    set middle_flops {}
    lassign [[lindex $ends 0] getLocation] at_x at_y
    foreach path [lsort -command compare_paths [dict keys $leaves]] {
        set members [dict get $leaves $path]
        while {[llength $members] > 0} {
            set nearest 0
            set best ""
            set index 0
            foreach member $members {
                lassign $member flop x y
                set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
                incr index
            }
            lassign [lindex $members $nearest] flop at_x at_y
            lappend middle_flops $flop
            set members [lreplace $members $nearest $nearest]
        }
    }
    return [concat [lindex $ends 0] $middle_flops [lindex $ends 1]]
}

# Steps between flops on different leaves, and the tree levels above the
# register that the two flops of such a step do not share, summed.
proc leaf_steps {flops} {
    set steps 0
    set unshared 0
    set previous_path ""
    foreach flop $flops {
        set path [clock_path $flop]
        if {$previous_path ne "" && [lindex $path end] ne [lindex $previous_path end]} {
            incr steps
            set level 0
            while {$level < min([llength $path], [llength $previous_path]) \
                    && [lindex $path $level] eq [lindex $previous_path $level]} {
                incr level
            }
            incr unshared [expr {[llength $path] - $level}]
        }
        set previous_path $path
    }
    return [list $steps $unshared]
}

# Length of the shift wiring, flop to flop (um).
proc chain_length {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    set previous ""
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    return [expr {$length / double($dbu)}]
}

# RESTITCH
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
set port_mean [expr {[tcl::mathop::+ {*}[dict values [port_register_latencies $port_registers]]] \
    / [dict size [port_register_latencies $port_registers]]}]
set steps_before 0
set steps_after 0
set worst_before 0.0
set worst_after 0.0
set removed 0
set leaf_steps_before 0
set leaf_steps_after 0
set levels_before 0
set levels_after 0
set length_before 0.0
set length_after 0.0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] flops head_net tail_load between
    lassign [late_steps $flops $scan_step_limit] count worst
    incr steps_before $count
    lassign [leaf_steps $flops] count levels
    incr leaf_steps_before $count
    incr levels_before $levels
    set length_before [expr {$length_before + [chain_length $flops]}]
    set worst_before [expr {max($worst_before, $worst)}]

    if {$scan_order_method eq "tree"} {
        set ordered [order_chain_tree $flops $port_mean]
    } else {
        set ordered [order_chain $flops $port_mean $scan_window]
    }
    foreach flop $ordered {
        [$flop findITerm SI] disconnect
    }
    $tail_load disconnect
    set previous $head_net
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [output_net [$flop findITerm QN]]
    }
    $tail_load connect $previous

    # Placement's buffers between the old neighbours now drive nothing.
    foreach inst $between {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [$output getITermCount] <= 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }

    lassign [late_steps $ordered $scan_step_limit] count worst
    incr steps_after $count
    lassign [leaf_steps $ordered] count levels
    incr leaf_steps_after $count
    incr levels_after $levels
    set length_after [expr {$length_after + [chain_length $ordered]}]
    set worst_after [expr {max($worst_after, $worst)}]
}
utl::report [format "Scan order: shift steps to a clock over %.0f ps later, %d before (worst %.1f ps),\
    %d after (worst %.1f ps); flop to flop %.0f um before, %.0f um after; %d buffers removed" \
    $scan_step_limit $steps_before $worst_before $steps_after $worst_after $length_before $length_after $removed]
utl::report [format "Scan order (%s): steps between leaves %d before, %d after; unshared tree levels on them %d before, %d after" \
    $scan_order_method $leaf_steps_before $leaf_steps_after $levels_before $levels_after]
