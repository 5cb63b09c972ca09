source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
set block [ord::get_db_block]

# BUMP ARRAY
# As many 50 um columns and rows as fit with the whole pad on the die,
# centred, VDD and VSS alternating in a checkerboard from VDD in the
# south-west corner.
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
    }
}

# FEED POINTS
# Each bump feeds its own net's M9 straps under its pad, at points spread
# along each strap.
proc strap_centres {net} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    return $centres
}

set straps [dict create VDD [strap_centres VDD] VSS [strap_centres VSS]]
set half [expr {$bump_pad / 2.0}]
set feeds [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump net x y
    set found 0
    foreach strap [dict get $straps $net] {
        lassign $strap strap_x strap_low strap_high
        if {abs($strap_x - $x) > $half - $top_width / 2.0} {
            continue
        }
        for {set feed_y [expr {$y - $half + $feed_step / 2.0}]} {$feed_y < $y + $half} {set feed_y [expr {$feed_y + $feed_step}]} {
            if {$feed_y > $strap_low && $feed_y < $strap_high} {
                dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
                incr found
            }
        }
    }
    if {$found == 0} {
        utl::error FLW 10 "the $net bump at $x $y lands on no $net strap"
    }
}

# BUMP MAP
set map [open [file join $flow_dir bumps.txt] w]
puts $map "# Bump map of pbc, written by flow/bumps.tcl from the die outline ($die_width x $die_height um); do not edit."
puts $map "# net x_um y_um pad_um"
foreach bump $bumps {
    lassign $bump net x y
    puts $map [format "%s %.3f %.3f %.1f" $net $x $y $bump_pad]
}
close $map

# SIGN-OFF SOURCES
# The [power] table closes signoff/pbc.toml and is rewritten here.
set config_file [file join $project_root signoff pbc.toml]
set handle [open $config_file]
set config [read $handle]
close $handle
set marker "# POWER"
set start [string first $marker $config]
if {$start >= 0} {
    set config [string range $config 0 [expr {$start - 1}]]
}
set config [string trimright $config]
append config "\n\n$marker\n"
append config "# Feed points on the M9 straps under each bump pad, written by flow/bumps.tcl\n"
append config "# from flow/bumps.txt; do not edit.\n\n"
append config "\[power\]\n"
foreach net {VDD VSS} {
    append config "sources.$net = \[\n    [join [dict get $feeds $net] ",\n    "],\n\]\n"
}
set handle [open $config_file w]
puts -nonewline $handle $config
close $handle
utl::report "[llength $bumps] bumps, [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS feed points"
