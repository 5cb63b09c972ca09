set check_name OUTLINE
source [file join [file dirname [info script]] physical_setup.tcl]
read_db [final_database]
set block [ord::get_db_block]
set placed [open_database [placed_database]]

# DIE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns $block [$die dx]]
set height [microns $block [$die dy]]
set summary {}
lappend summary [format "die %.3f x %.3f um, %.1f um2" $width $height [expr {$width * $height}]]
lappend summary [format "core %.3f x %.3f um, %.1f um2" [microns $block [$core dx]] [microns $block [$core dy]] \
    [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]]
if {3 * [$die dx] != 5 * [$die dy]} {
    fail [format "die is %.3f x %.3f um, not exactly 5:3" $width $height]
} else {
    pass "die exactly 5:3"
}
if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
    fail "die differs from the settings ($die_width x $die_height um)"
}

# The placed database must be the same floorplan, before the clock tree.
set placed_die [$placed getDieArea]
set placed_core [$placed getCoreArea]
foreach {name final before} [list die $die $placed_die core $core $placed_core] {
    if {[$final xMin] != [$before xMin] || [$final yMin] != [$before yMin] || \
        [$final xMax] != [$before xMax] || [$final yMax] != [$before yMax]} {
        fail "the $name of the final database differs from the placed one"
    }
}
set fanout [largest_clock_fanout $placed]
if {$fanout <= $tree_fanout_limit} {
    fail "the placed database has a clock tree (no net drives more than $fanout clock pins)"
}

# UTILIZATION
# Standard cells after scan insertion, with taps, and macros, over the core,
# as placed before the clock tree.
set cell_area 0.0
set macro_area 0.0
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $placed [$master getWidth]] * [microns $placed [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns $placed [$placed_core dx]] * [microns $placed [$placed_core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lappend summary [format "standard cells and taps %.1f um2, macros %.1f um2, placed" $cell_area $macro_area]
lappend summary [format "utilization %.2f %%" $utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f %%, target %.1f +- %.1f %%" $utilization $target_utilization $utilization_tolerance]
} else {
    pass [format "utilization %.2f %%, target %.1f +- %.1f %%" $utilization $target_utilization $utilization_tolerance]
}

# OUTLINE AT THE TARGET
# The die is 5 by 3 steps of a unit that is a multiple of 0.54 um, so that the
# core edges stay on the row and site grid. The margins are the final ones.
set margin_x [microns $block [expr {[$die dx] - [$core dx]}]]
set margin_y [microns $block [expr {[$die dy] - [$core dy]}]]
set needed_core [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set a 15.0
set b [expr {-(5.0 * $margin_y + 3.0 * $margin_x)}]
set c [expr {$margin_x * $margin_y - $needed_core}]
set unit [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
lappend summary [format "%.0f %% needs a die of %.1f x %.1f um" $target_utilization [expr {5.0 * $unit}] [expr {3.0 * $unit}]]
foreach steps [list [expr {int($unit / 0.54)}] [expr {int($unit / 0.54) + 1}]] {
    set step_unit [expr {$steps * 0.54}]
    set step_core [expr {(5.0 * $step_unit - $margin_x) * (3.0 * $step_unit - $margin_y)}]
    lappend summary [format "on the grid %.2f x %.2f um gives %.2f %%" [expr {5.0 * $step_unit}] [expr {3.0 * $step_unit}] \
        [expr {100.0 * ($cell_area + $macro_area) / $step_core}]]
}
set report [open [file join $report_dir outline.txt] w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

verdict
