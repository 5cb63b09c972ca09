source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db [file join $build_dir place.odb]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - 5.0 / 3.0) > 1e-3} {
    fail "die is [$die dx] x [$die dy] dbu, not 5:3"
} elseif {abs([$die dx] - round($die_width * $dbu)) > 0 || abs([$die dy] - round($die_height * $dbu)) > 0} {
    fail "die differs from the settings ($die_width x $die_height um)"
} else {
    pass "die $die_width x $die_height um, 5:3"
}

# UTILIZATION
# Standard cells, taps and macros over the core, as placed before the clock tree.
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f %%, target %.1f +- %.1f %%" $utilization $target_utilization $utilization_tolerance]
} else {
    pass [format "utilization %.2f %%" $utilization]
}

# MACROS
if {[llength $macros] != 14} {
    fail "[llength $macros] macros, 14 expected"
}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
        fail "$name is [$macro getOrient], only R0 and MY face the pins west or east"
    }
    if {![$macro isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
pass "[llength $macros] macros checked for orientation, overlap and core"

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            if {[incr intruders] <= 5} {
                fail "[$inst getName] lies within $macro_halo um of $name"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no standard cell within $macro_halo um of a macro"
} elseif {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells in keep-outs"
}

# PIN EDGES
proc expected_edge {name} {
    if {[string match vtx_* $name]} { return west-north }
    if {[string match prim_* $name]} { return west-south }
    if {[string match m_axi_* $name]} { return north }
    return south
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set edge [expr {$middle >= ([$die yMin] + [$die yMax]) / 2 ? "west-north" : "west-south"}]
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        set edge inside
    }
    if {$edge ne [expected_edge $name]} {
        if {[incr misplaced] <= 5} {
            fail "$name is on the $edge edge, not [expected_edge $name]"
        }
    }
}
if {$misplaced == 0} {
    pass "$signal_pins pins on their interface edges"
}

# SCAN
# Every flop but the reset synchronizers' is a scan flop with its enable from
# scan_en. Once stitched, each chain runs from scan_in[i] to scan_out[i]
# through buffers only, and holds every scan flop once.
proc through_buffers {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [$net getFirstOutput]
    }
    return $net
}

set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|SDF)} $master] && ![string match DFFASRHQNx1* $master]} {
        lappend plain $inst
    }
}
if {[llength $plain] > 0} {
    fail "[llength $plain] flops are not scan flops, the first [[lindex $plain 0] getName]"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set unconnected 0
foreach flop $scan_flops {
    set net [[$flop findITerm SE] getNet]
    if {$net eq "NULL" || [through_buffers $net] ne $scan_enable} {
        incr unconnected
    }
}
if {$unconnected > 0} {
    fail "$unconnected scan flops have SE off scan_en"
} else {
    pass "[llength $scan_flops] scan flops, SE on scan_en"
}

set on_chain [dict create]
set chains 0
for {set index 0} {$index < 16} {incr index} {
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$out_net eq "NULL" || [$out_net getFirstOutput] eq "NULL" || \
        [string match TIE* [[[[$out_net getFirstOutput] getInst] getMaster] getName]]} {
        continue
    }
    set length 0
    set net [through_buffers $out_net]
    while {$net ne $in_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            fail "chain $index breaks at net [$net getName]"
            break
        }
        set flop [$driver getInst]
        if {[dict exists $on_chain $flop]} {
            fail "chain $index meets [$flop getName] a second time"
            break
        }
        dict set on_chain $flop $index
        incr length
        set si [[$flop findITerm SI] getNet]
        if {$si eq "NULL"} {
            fail "chain $index ends at [$flop getName], whose SI is open"
            break
        }
        set net [through_buffers $si]
    }
    incr chains
}
if {$chains == 0} {
    pass "scan chains not stitched yet"
} elseif {$chains != 16 || [dict size $on_chain] != [llength $scan_flops]} {
    fail "$chains chains hold [dict size $on_chain] of [llength $scan_flops] scan flops"
} else {
    pass "16 chains hold all [llength $scan_flops] scan flops"
}

# ROUTING LAYERS
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7" || $routing_layers ne "M2-M7"} {
    fail "signal routing is set to $routing_layers ($min_routing_layer to $max_routing_layer), not M1 to M7 with M1 for pins"
} else {
    pass "signal routing on $routing_layers, M8 and M9 for power only"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni [list $pin_hor_layer $pin_ver_layer]} {
                fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
