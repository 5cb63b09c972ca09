source [file join [file dirname [info script]] setup.tcl]

# MODE
# Without BUMPS_OUT the array is derived on the floorplan and rewrites the
# committed map and feed points. With it, the committed map (or BUMPS_FILE)
# is read as it stands on the final database, and the run fails when its feed
# points are not the committed ones.
set hand_off [expr {[info exists ::env(BUMPS_OUT)] && $::env(BUMPS_OUT) ne ""}]
set bumps_file [file join $flow_dir bumps.txt]
set config_file [file join $project_root signoff pbc.toml]
if {$hand_off} {
    if {[info exists ::env(BUMPS_FILE)] && $::env(BUMPS_FILE) ne ""} {
        set bumps_file [file normalize $::env(BUMPS_FILE)]
    }
    set out_dir [file normalize $::env(BUMPS_OUT)]
    file mkdir $out_dir
    file delete [file join $out_dir pbc_bumps.txt] [file join $out_dir pbc_bumps.png]
    read_db [file join $build_dir results asap7 pbc base 6_final.odb]
} else {
    load_stage floorplan
}
set block [ord::get_db_block]

# BUMP ARRAY
# As many 50 um columns and rows as fit with the whole pad on the die,
# centred, VDD and VSS alternating in a checkerboard from VDD in the
# south-west corner.
if {!$hand_off} {
    set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
    set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
    set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
    set map [open $bumps_file w]
    puts $map "# Bump map of pbc, written by flow/bumps.tcl from the die outline ($die_width x $die_height um); do not edit."
    puts $map "# net x_um y_um pad_um"
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            puts $map [format "%s %.3f %.3f %.1f" $net [expr {$x0 + $column * $bump_pitch}] \
                [expr {$y0 + $row * $bump_pitch}] $bump_pad]
        }
    }
    close $map
}

# BUMP NAMES
# Rows are lettered from the south and columns numbered from the west, so
# the south-west bump is A1.
set bumps {}
set handle [open $bumps_file]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line net x y pad
    if {[llength $line] != 4 || $net ni {VDD VSS} || ![string is double -strict $x] \
        || ![string is double -strict $y] || ![string is double -strict $pad]} {
        utl::error FLW 11 "$bumps_file: cannot read '$line'"
    }
    lappend bumps [list $net $x $y $pad]
}
close $handle
if {[llength $bumps] == 0} {
    utl::error FLW 12 "$bumps_file holds no bump"
}
set row_ys [lsort -real -unique [lmap bump $bumps {lindex $bump 2}]]
set column_xs [lsort -real -unique [lmap bump $bumps {lindex $bump 1}]]
set named {}
foreach bump $bumps {
    lassign $bump net x y pad
    set row [lsearch -real -exact $row_ys $y]
    set name "[string index ABCDEFGHIJKLMNOPQRSTUVWXYZ $row][expr {[lsearch -real -exact $column_xs $x] + 1}]"
    lappend named [list $name {*}$bump]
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
set feeds [dict create VDD {} VSS {}]
foreach bump $named {
    lassign $bump name net x y pad
    set half [expr {$pad / 2.0}]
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
        utl::error FLW 10 "the $net bump $name at $x $y lands on no $net strap"
    }
}

# SIGN-OFF SOURCES
# The [power] table closes signoff/pbc.toml.
set marker "# POWER"
set table "$marker\n"
append table "# Feed points on the M9 straps under each bump pad, written by flow/bumps.tcl\n"
append table "# from flow/bumps.txt; do not edit.\n\n"
append table "\[power\]\n"
foreach net {VDD VSS} {
    append table "sources.$net = \[\n    [join [dict get $feeds $net] ",\n    "],\n\]\n"
}
set handle [open $config_file]
set config [read $handle]
close $handle
set start [string first $marker $config]
set committed [expr {$start >= 0 ? [string range $config $start end] : ""}]
utl::report "[llength $bumps] bumps, [llength [dict get $feeds VDD]] VDD and [llength [dict get $feeds VSS]] VSS feed points"

if {!$hand_off} {
    if {$start >= 0} {
        set config [string range $config 0 [expr {$start - 1}]]
    }
    set handle [open $config_file w]
    puts -nonewline $handle "[string trimright $config]\n\n$table"
    close $handle
    exit
}

# FEED POINTS AGAINST THE CONFIGURATION
set handle [open [file join $out_dir pbc_power_sources.toml] w]
puts -nonewline $handle $table
close $handle
set differences 0
foreach net {VDD VSS} {
    set listed {}
    if {[regexp "sources\\.$net = \\\[\n(.*?)\n\\\]" $committed -> body]} {
        set listed [regexp -all -inline {\[[^]]*\]} $body]
    }
    set generated [dict get $feeds $net]
    if {$listed eq $generated} {
        continue
    }
    incr differences
    set index 0
    while {[lindex $listed $index] eq [lindex $generated $index]} {
        incr index
    }
    puts [format "FAIL sources.%s: signoff/pbc.toml lists %d feed points, the bump map gives %d; first difference at point %d: '%s' against '%s'" \
        $net [llength $listed] [llength $generated] [expr {$index + 1}] [lindex $listed $index] [lindex $generated $index]]
}
if {$differences == 0 && $committed ne $table} {
    incr differences
    puts "FAIL the \[power\] table of signoff/pbc.toml differs in its text from the generated one"
}
if {$differences > 0} {
    utl::error FLW 13 "the feed points of signoff/pbc.toml differ from those of $bumps_file"
}

# PICTURE
# Only a session with the GUI draws it. The pads go on the Pad layer for the
# picture alone, since the database is not written.
if {[gui::enabled]} {
    set dbu [$block getDbUnitsPerMicron]
    set pad_layer [[[ord::get_db] getTech] findLayer Pad]
    foreach bump $named {
        lassign $bump name net x y pad
        set half [expr {$pad / 2.0}]
        set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $swire $pad_layer {*}[lmap value [list [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]] {expr {round($value * $dbu)}}] STRIPE
        gui::add_label $x $y "$name $net" center [expr {$net eq "VDD" ? "red" : "blue"}] 14
    }
    gui::fit
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Layers/Pad" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    set die [$block getDieArea]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
    save_image -area $area -width 1600 [file join $out_dir pbc_bumps.png]
}

# HAND-OFF MAP
set map [open [file join $out_dir pbc_bumps.txt] w]
puts $map "# Bump map of pbc in the block's coordinates, origin at the die's south-west corner (die $die_width x $die_height um)."
puts $map "# name net x_um y_um pad_um"
foreach bump $named {
    lassign $bump name net x y pad
    puts $map [format "%s %s %.3f %.3f %.1f" $name $net $x $y $pad]
}
close $map
puts "BUMP MAP PASS: [llength $bumps] bumps, feed points as in signoff/pbc.toml"
