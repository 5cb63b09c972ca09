source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set handoff_dir [file join $build_dir handoff]
file mkdir $handoff_dir
set results_dir [file join $build_dir results asap7 pbc base]
read_db [file join $results_dir 6_final.odb]
source [file join $platform_dir setRC.tcl]
set block [ord::get_db_block]

# NETLISTS
# One for timing and simulation without fill and taps, and one with every
# placed cell for LVS at the top.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file join $handoff_dir pbc.v]
write_verilog [file join $handoff_dir pbc_physical.v]

# ABSTRACT
# write_abstract_lef gives the signal pins on their edges, every M9 strap as a
# supply pin and obstructions over the occupied area only. The top reaches
# the supply through the bumps alone and routes nothing over the block, so
# the supply pins become the M9 straps under each bump pad of their own net,
# as the bump map places them, and every obstruction covers the whole die.
set tool_lef [file join $build_dir reports pbc_tool.lef]
write_abstract_lef -bloat_occupied_layers $tool_lef

set die [$block getDieArea]
set die_box [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

set pads {VDD {} VSS {}}
set handle [open [file join $flow_dir bumps.txt]]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line net x y size
    set half [expr {$size / 2.0}]
    set pad_low [expr {$y - $half}]
    set pad_high [expr {$y + $half}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set left [ord::dbu_to_microns [$box xMin]]
            set right [ord::dbu_to_microns [$box xMax]]
            set bottom [expr {max($pad_low, [ord::dbu_to_microns [$box yMin]])}]
            set top [expr {min($pad_high, [ord::dbu_to_microns [$box yMax]])}]
            if {$left >= $x - $half && $right <= $x + $half && $top > $bottom} {
                dict lappend pads $net [format "%.3f %.3f %.3f %.3f" $left $bottom $right $top]
            }
        }
    }
}
close $handle
foreach net {VDD VSS} {
    if {![llength [dict get $pads $net]]} {
        utl::error FLW 80 "no $net strap lies under a $net bump pad"
    }
}

set handle [open $tool_lef]
set tool_lines [split [read $handle] \n]
close $handle
set lef_lines {}
set skip_to ""
foreach line $tool_lines {
    if {$skip_to ne ""} {
        if {$line eq $skip_to} {
            set skip_to ""
        }
        continue
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
        lappend lef_lines $line "    DIRECTION INOUT ;" \
            "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;" "    PORT" "      LAYER M9 ;"
        foreach rect [dict get $pads $net] {
            lappend lef_lines "        RECT  $rect ;"
        }
        lappend lef_lines "    END" "  END $net"
        set skip_to "  END $net"
        continue
    }
    if {$line eq "  OBS"} {
        lappend lef_lines $line
        set skip_to "  END"
        continue
    }
    lappend lef_lines $line
}

# The tool's obstruction layers, each widened to the die.
set obstruction_layers {}
set in_obstructions 0
foreach line $tool_lines {
    if {$line eq "  OBS"} {
        set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
        break
    } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        lappend obstruction_layers $layer
    }
}
foreach layer {M8 M9} {
    if {$layer ni $obstruction_layers} {
        lappend obstruction_layers $layer
    }
}
set position [lsearch -exact $lef_lines "  OBS"]
if {$position < 0} {
    utl::error FLW 81 "write_abstract_lef gave no obstructions"
}
incr position
set obstructions {}
foreach layer $obstruction_layers {
    lappend obstructions "    LAYER $layer ;" "     RECT  $die_box ;"
}
lappend obstructions "  END"
set lef_lines [linsert $lef_lines $position {*}$obstructions]
set handle [open [file join $handoff_dir pbc.lef] w]
puts -nonewline $handle [join $lef_lines \n]
close $handle
utl::report "abstract: [llength [dict get $pads VDD]] VDD and [llength [dict get $pads VSS]] VSS pad shapes, obstructions on [llength $obstruction_layers] layers"

# GDS
# Copied by content, since file copy would copy a linked GDS as a link.
set source [open [file join $results_dir 6_final.gds] rb]
set target [open [file join $handoff_dir pbc.gds] wb]
fcopy $source $target
close $source
close $target

# SPEF
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $handoff_dir pbc.spef]
