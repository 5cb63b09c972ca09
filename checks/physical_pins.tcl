set check_name PINS
source [file join [file dirname [info script]] physical_setup.tcl]
read_db [final_database]
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]

# INTERFACES
# interface, edge, port patterns
set interfaces {
    {vertex     west-north {vtx_*}}
    {record     west-south {prim_*}}
    {axi4       north      {m_axi_*}}
    {axi4-lite  south      {s_axil_*}}
    {sideband   south      {sb_*}}
    {test       south      {test_mode scan_en scan_in* scan_out* mbist_mode}}
    {clock      south      {core_clk cfg_clk scan_clk}}
    {reset      south      {core_rst_n cfg_rst_n}}
}

proc interface_of {name} {
    foreach interface $::interfaces {
        foreach pattern [lindex $interface 2] {
            if {[string match $pattern [string map {\\ ""} $name]]} {
                return $interface
            }
        }
    }
    return {}
}

proc edge_of {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} {
        if {[$box yMin] >= $::middle} {
            return west-north
        } elseif {[$box yMax] <= $::middle} {
            return west-south
        }
        return west-middle
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    return inside
}

# PINS
set counts [dict create]
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ ""} [$bterm getName]]
    set interface [interface_of $name]
    if {$interface eq ""} {
        fail "$name belongs to no interface"
        continue
    }
    lassign $interface label expected
    dict incr counts $label
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        continue
    }
    set layer [expr {[string match west* $expected] ? $pin_hor_layer : $pin_ver_layer}]
    foreach pin $pins {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            fail "$name is not placed"
        }
        foreach box [$pin getBoxes] {
            set edge [edge_of $box]
            set box_layer [[$box getTechLayer] getName]
            if {$edge ne $expected || $box_layer ne $layer} {
                if {[incr misplaced] <= 10} {
                    fail "$name ($label) is on the $edge edge on $box_layer, not $expected on $layer"
                }
            }
        }
    }
}
if {$misplaced > 10} {
    fail "[expr {$misplaced - 10}] more pin shapes off their edge"
}

set report [open [file join $report_dir pins.txt] w]
puts $report [format "%-10s %-11s %s" interface edge pins]
foreach interface $interfaces {
    lassign $interface label expected
    set count [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]
    if {$count == 0} {
        fail "no pin of the $label interface"
    }
    puts $report [format "%-10s %-11s %d" $label $expected $count]
}
close $report
puts [exec cat [file join $report_dir pins.txt]]
if {$misplaced == 0} {
    pass "[tcl::mathop::+ {*}[dict values $counts]] pins on their interface edges and layers"
}

verdict
