# UNGATED TREE NETS
# Every net of the core_clk tree above the clock gates: the root, the trunk and
# the leaves of the registers that are not gated.
proc ungated_tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc net_distance {net x y} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        if {$found} {
            lappend xs $px
            lappend ys $py
        }
    }
    set dx [expr {max(0, max([tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs]))}]
    set dy [expr {max(0, max([tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys]))}]
    return [expr {hypot($dx, $dy)}]
}

proc driver_latency {net} {
    set driver [$net getFirstOutput]
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    return [sta::time_sta_ui [pin_latency $pin core_clk slow]]
}

proc tree_latencies {root} {
    ::clock_arrival::measure core_clk
    set latencies {}
    foreach net [ungated_tree_nets $root] {
        dict set latencies $net [driver_latency $net]
    }
    return $latencies
}

# The ungated tree net near a clock pin whose latency plus the delay of a
# buffer comes nearest the target. Nets that feed one macro buffer alone are
# left out.
proc choose_tap {iterm target delay latencies} {
    global macro_tap_reach
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach reach [list $macro_tap_reach [expr {2 * $macro_tap_reach}] [expr {8 * $macro_tap_reach}]] {
        dict for {net latency} $latencies {
            if {[string match macro_clkbuf_* [[[$net getFirstOutput] getInst] getName]]} {
                continue
            }
            if {[net_distance $net $pin_x $pin_y] > $reach * $dbu} {
                continue
            }
            set error [expr {abs($latency + $delay - $target)}]
            if {$best eq "" || $error < [lindex $best 1]} {
                set best [list $net $error]
            }
        }
        if {$best ne ""} {
            return [lindex $best 0]
        }
    }
}

# A buffer between a tree net and some of its loads, placed at x y (um) and
# legalized later.
proc add_clock_buffer {name master net loads x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

# PORT REGISTERS
# The core_clk ports whose registers sign-off holds near the mean clock
# arrival. The scan chains' ends count, since scan_in and scan_out are timed
# on core_clk in func.
set core_port_patterns {prim_valid prim_data[*] vtx_valid vtx_data[*] prim_ready vtx_ready m_axi_* sb_* scan_in[*] scan_out[*]}

# The registers that capture or launch one of the given core_clk ports, by
# name, and their clock latency at the slow corner.
proc core_port_registers {patterns} {
    set registers {}
    foreach pin [concat [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -flat] \
            [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[regexp {^(ICG|fakeram)} [get_property $inst ref_name]]} {
            continue
        }
        dict set registers [get_full_name $inst] $inst
    }
    return $registers
}

# Registers of the configuration tree, such as the ends of its scan chains,
# are left out.
proc port_register_latencies {registers} {
    ::clock_arrival::measure core_clk
    set latencies {}
    dict for {name inst} $registers {
        set pin [get_pins -of_objects $inst -filter "is_clock==1"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $times core_clk slow]} {
            dict set latencies $name [sta::time_sta_ui [dict get $times core_clk slow]]
        }
    }
    return $latencies
}
