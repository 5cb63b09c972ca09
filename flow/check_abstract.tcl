source [file join [file dirname [info script]] setup.tcl]
set lef_file [file join $build_dir handoff pbc.lef]
if {[info exists ::env(CHECK_LEF)] && $::env(CHECK_LEF) ne ""} {
    set lef_file [file normalize [file join $project_root $::env(CHECK_LEF)]]
}
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
read_lef $lef_file
set master [[ord::get_db] findMaster pbc]
if {$master eq "NULL"} {
    puts "FAIL [file tail $lef_file]: no macro pbc"
    exit 1
}
set problems {}
proc um {value} {
    return [ord::dbu_to_microns $value]
}

# OUTLINE
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    lappend problems "the macro is $width by $height um, the die $die_width by $die_height um"
}

# SIGNAL PINS
# Every signal pin touches the die edge; the tiler ingress lies on the west
# edge, AXI4 on the north, AXI4-Lite and the sideband on the south.
set sides {prim_* west vtx_* west m_axi_* north s_axil_* south sb_* south}
set signal_count 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_count
    set name [$term getName]
    set touched {}
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[um [$box xMin]] <= 0.0} { lappend touched west }
            if {[um [$box xMax]] >= $width} { lappend touched east }
            if {[um [$box yMin]] <= 0.0} { lappend touched south }
            if {[um [$box yMax]] >= $height} { lappend touched north }
        }
    }
    if {![llength $touched]} {
        lappend problems "$name lies off the die edge"
        continue
    }
    foreach {pattern side} $sides {
        if {[string match $pattern $name] && $side ni $touched} {
            lappend problems "$name lies on the [lindex $touched 0] edge, not the $side edge"
        }
    }
}

# SUPPLY PINS
# Every supply shape is M9 under a bump pad of its own net, and every bump
# of the map has shapes of its net.
set bumps {}
set handle [open [file join $flow_dir bumps.txt]]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*(#|$)} $line]} {
        lappend bumps $line
    }
}
close $handle
set fed {}
foreach net {VDD VSS} {
    set term [$master findMTerm $net]
    if {$term eq "NULL"} {
        lappend problems "no $net pin"
        continue
    }
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set inside ""
            foreach bump $bumps {
                lassign $bump bump_net x y size
                set half [expr {$size / 2.0}]
                if {$bump_net eq $net && [um [$box xMin]] >= $x - $half && [um [$box xMax]] <= $x + $half
                    && [um [$box yMin]] >= $y - $half && [um [$box yMax]] <= $y + $half} {
                    set inside "$x $y"
                }
            }
            if {$layer ne "M9" || $inside eq ""} {
                lappend problems "$net shape on $layer at [um [$box xMin]] [um [$box yMin]] lies under no $net bump pad"
            } else {
                dict incr fed $inside
            }
        }
    }
}
foreach bump $bumps {
    lassign $bump net x y
    if {![dict exists $fed "$x $y"]} {
        lappend problems "the $net bump at $x $y has no pin shape"
    }
}

# OBSTRUCTIONS
# The block keeps every metal, M8 and M9 included, over the whole die.
set covered {}
foreach box [$master getObstructions] {
    if {[um [$box xMin]] <= 0.0 && [um [$box yMin]] <= 0.0 && [um [$box xMax]] >= $width && [um [$box yMax]] >= $height} {
        lappend covered [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $covered} {
        lappend problems "no obstruction covers the die on $layer"
    }
}

# RESULT
set name [file tail $lef_file]
foreach problem $problems {
    puts "  $problem"
}
if {[llength $problems]} {
    puts "FAIL $name: [llength $problems] problems"
    exit 1
}
puts "PASS $name: $signal_count signal pins on their edges, [dict size $fed] of [llength $bumps] bumps with supply shapes, M1 to M9 obstructed over the die"
