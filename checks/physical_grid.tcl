set check_name GRID
source [file join [file dirname [info script]] physical_setup.tcl]
read_db [final_database]
set block [ord::get_db_block]
set floorplan [open_database [floorplan_database]]

# Signal wires above M7 are judged by sign-off's routing check (its top layer
# is M7), so only the supply shapes are compared here.

# SHAPES BY NET AND LAYER
# Each special net's wires and vias, keyed by layer or via name.
proc grid_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer "via [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                dict lappend shapes "[$net getName] $layer" \
                    "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
            }
        }
    }
    return $shapes
}

set before [grid_shapes $floorplan]
set after [grid_shapes $block]
if {[dict size $before] == 0} {
    stop "the floorplan database holds no supply shapes"
}

# COMPARISON
set report [open [file join $report_dir grid.txt] w]
puts $report [format "%-5s %-12s %10s %10s" net layer floorplan final]
set keys [lsort -dictionary [lsort -unique [concat [dict keys $before] [dict keys $after]]]]
foreach key $keys {
    lassign $key net
    set layer [lrange $key 1 end]
    set old [expr {[dict exists $before $key] ? [lsort [dict get $before $key]] : {}}]
    set new [expr {[dict exists $after $key] ? [lsort [dict get $after $key]] : {}}]
    puts $report [format "%-5s %-12s %10d %10d" $net $layer [llength $old] [llength $new]]
    if {$net ni {VDD VSS}} {
        fail "$net has supply shapes on $layer"
    }
    if {$old eq $new} {
        continue
    }
    set removed [lmap shape $old {expr {[lsearch -sorted $new $shape] < 0 ? $shape : [continue]}}]
    set added [lmap shape $new {expr {[lsearch -sorted $old $shape] < 0 ? $shape : [continue]}}]
    set change "$net $layer: [llength $old] shapes at the floorplan, [llength $new] now"
    if {[llength $removed] > 0} {
        append change ", [llength $removed] removed (first [lindex $removed 0])"
    }
    if {[llength $added] > 0} {
        append change ", [llength $added] added (first [lindex $added 0])"
    }
    fail $change
}
close $report
puts [exec cat [file join $report_dir grid.txt]]

# TOP LAYERS
foreach layer {M8 M9} {
    set nets [lsort -unique [lmap key $keys {expr {[lindex $key 1] eq $layer ? [lindex $key 0] : [continue]}}]]
    if {$nets ne {VDD VSS}} {
        fail "$layer carries [join $nets ", "], not VDD and VSS"
    }
}
if {$failures == 0} {
    pass "[llength $keys] supply layers and via levels as at the floorplan, M8 and M9 only VDD and VSS"
}

verdict
