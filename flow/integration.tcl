set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
source [file join $flow_dir settings.tcl]
set_thread_count 2
suppress_message STA 1212

# INPUTS
# INTEGRATION_PART is layout, clocks or power. A part that cannot measure
# what it is asked for stops with a FAIL line and no figures.
proc stop {message} {
    puts "FAIL $message"
    puts "INTEGRATION FAIL"
    exit 1
}

proc setting {variable {default ""}} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    if {$default eq ""} {
        stop "$variable is not set"
    }
    return $default
}

proc input_file {variable default} {
    set path [file normalize [setting $variable $default]]
    if {![file isfile $path]} {
        stop "$variable: no file at $path"
    }
    return $path
}

set flow_build [file normalize [file join $project_root [setting FLOW_BUILD build/flow]]]
set part [setting INTEGRATION_PART]
set database [input_file INTEGRATION_DB [file join $flow_build results asap7 pbc base 6_final.odb]]
set handoff_dir [file normalize [setting INTEGRATION_HANDOFF [file join $flow_build handoff]]]
set out_dir [file normalize [setting INTEGRATION_OUT [file join $flow_build integration]]]
file mkdir $out_dir

# The dates are those of the flow's libraries. The kit holds a second RVT
# SIMPLE file at FF, which the flow does not read.
proc read_libraries {corner} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            set file $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
            if {![file isfile $file]} {
                stop "no library $file"
            }
            read_liberty $file
        }
        read_liberty $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        read_liberty $::platform_dir/lib/NLDM/$macro.lib
    }
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc write_report {name lines} {
    set path [file join $::out_dir $name]
    set handle [open $path w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    puts "written $path"
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set lines [list "database $database"]

switch -- $part {
layout {
    # OUTLINE
    lappend lines [format "outline %.3f x %.3f um" $die_width $die_height]

    # PINS BY INTERFACE
    # The edge is that of the pin shape, and the span runs along the edge
    # from the die's south-west corner.
    set interfaces {
        {vertex     {vtx_*}}
        {record     {prim_*}}
        {axi4       {m_axi_*}}
        {axi4-lite  {s_axil_*}}
        {sideband   {sb_*}}
        {test       {test_mode scan_en scan_in* scan_out* mbist_mode}}
        {clock      {core_clk cfg_clk scan_clk}}
        {reset      {core_rst_n cfg_rst_n}}
    }
    set pins [dict create]
    set single {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [plain [$bterm getName]]
        set label ""
        foreach interface $interfaces {
            foreach pattern [lindex $interface 1] {
                if {$label eq "" && [string match $pattern $name]} {
                    set label [lindex $interface 0]
                }
            }
        }
        if {$label eq ""} {
            stop "$name belongs to no interface"
        }
        set shapes [$bterm getBPins]
        if {[llength $shapes] != 1 || [llength [[lindex $shapes 0] getBoxes]] != 1} {
            stop "$name has [llength $shapes] pins, not one shape"
        }
        set box [lindex [[lindex $shapes 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
            set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
            set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
            set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
            set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            stop "$name lies inside the die"
        }
        dict lappend pins [list $label $edge $layer] $along
        if {$label in {clock reset sideband}} {
            lappend single [format "pin %-12s %-6s %-3s %8.3f um" $name $edge $layer $along]
        }
    }
    lappend lines [format "%-10s %-6s %-5s %5s %9s %9s" interface edge layer pins from_um to_um]
    foreach interface $interfaces {
        set label [lindex $interface 0]
        set found 0
        dict for {key places} $pins {
            lassign $key key_label edge layer
            if {$key_label ne $label} {
                continue
            }
            incr found
            set sorted [lsort -real $places]
            lappend lines [format "%-10s %-6s %-5s %5d %9.3f %9.3f" $label $edge $layer [llength $sorted] \
                [lindex $sorted 0] [lindex $sorted end]]
        }
        if {$found == 0} {
            stop "no pin of the $label interface"
        }
    }
    lappend lines {*}[lsort $single]

    # ORIENTATIONS
    # A copy turned by 90 degrees would put every layer across its routing
    # direction, so only the four mirror images are looked at. Each one is
    # judged with its lower-left corner on the 48 nm M4 and M5 track grid of
    # the chip: a pin is on a track when its centre, mirrored, falls on the
    # track pattern of its own layer.
    set grids [dict create]
    foreach grid [$block getTrackGrids] {
        set layer [[$grid getTechLayer] getName]
        if {$layer ni {M4 M5}} {
            continue
        }
        if {$layer eq "M4"} {
            set pattern [lindex [$grid getGridPatternY 0] 0]
            set step [lindex [$grid getGridPatternY 0] 2]
        } else {
            set pattern [lindex [$grid getGridPatternX 0] 0]
            set step [lindex [$grid getGridPatternX 0] 2]
        }
        dict set grids $layer [list $pattern $step]
    }
    if {[dict size $grids] != 2} {
        stop "no track grid of M4 and M5"
    }
    foreach orientation {R0 MX MY R180} {
        set off 0
        set count 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set layer [[$box getTechLayer] getName]
            lassign [dict get $grids $layer] origin step
            if {$layer eq "M4"} {
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set extent [$die dy]
                set mirrored [expr {$orientation in {MX R180}}]
            } else {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set extent [$die dx]
                set mirrored [expr {$orientation in {MY R180}}]
            }
            if {$mirrored} {
                set centre [expr {$extent - $centre}]
            }
            incr count
            if {($centre - $origin) % $step != 0} {
                incr off
            }
        }
        lappend lines [format "orientation %-4s %4d of %d signal pins on the track grid" $orientation \
            [expr {$count - $off}] $count]
    }

    # BUMPS
    # Mirroring moves each bump to the mirror of its place. The checkerboard
    # keeps its phase only where both mirrors apply together.
    set bumps_file [input_file INTEGRATION_BUMPS [file join $flow_dir bumps.txt]]
    set handle [open $bumps_file]
    set bumps {}
    foreach line [split [read $handle] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 4} {
            stop "$bumps_file: cannot read '$line'"
        }
        lappend bumps $line
    }
    close $handle
    set south_west ""
    foreach bump $bumps {
        lassign $bump net x y
        if {$south_west eq "" || $x + $y < [lindex $south_west 1] + [lindex $south_west 2]} {
            set south_west $bump
        }
    }
    foreach orientation {R0 MX MY R180} {
        set corner ""
        foreach bump $bumps {
            lassign $bump net x y
            if {$orientation in {MY R180}} {
                set x [expr {$die_width - $x}]
            }
            if {$orientation in {MX R180}} {
                set y [expr {$die_height - $y}]
            }
            if {$corner eq "" || $x + $y < [lindex $corner 1] + [lindex $corner 2]} {
                set corner [list $net $x $y]
            }
        }
        lappend lines [format "bumps %-4s %d bumps, south-west bump %s at %.3f, %.3f um" $orientation \
            [llength $bumps] {*}$corner]
    }

    # SCAN CHAINS
    # Each chain is followed back from scan_out[i] to scan_in[i] through
    # buffers, inverters and scan flops, and each flop's clock tree is named
    # by the clock mux above it.
    proc clock_root {net} {
        if {[dict exists $::roots $net]} {
            return [dict get $::roots $net]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            stop "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set name [plain [$inst getName]]
        if {[string match u_*_clock_mux/* $name]} {
            set root [dict get {u_core_clock_mux core_clk u_cfg_clock_mux cfg_clk} [lindex [split $name /] 0]]
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                stop "cannot follow the clock through $name"
            }
            set root [clock_root [$input getNet]]
        }
        dict set ::roots $net $root
        return $root
    }
    set roots [dict create]
    set chain_count 16
    set on_chain 0
    lappend lines [format "%-6s %6s %-10s %s" chain flops tree "first flop"]
    for {set index 0} {$index < $chain_count} {incr index} {
        set out_port [$block findBTerm "scan_out\[$index\]"]
        set in_port [$block findBTerm "scan_in\[$index\]"]
        if {$out_port eq "NULL" || $in_port eq "NULL"} {
            stop "chain $index has no port scan_in or scan_out"
        }
        set in_net [$in_port getNet]
        set net [$out_port getNet]
        set length 0
        set trees [dict create]
        while {$net ne "NULL" && $net ne $in_net} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                stop "chain $index: net [$net getName] has no driver"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDFH} $master]} {
                incr length
                set first [plain [$inst getName]]
                dict set trees [clock_root [[$inst findITerm CLK] getNet]] 1
                set net [[$inst findITerm SI] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                stop "chain $index: [$inst getName] ($master) drives net [$net getName]"
            }
        }
        if {$net eq "NULL" || $length == 0} {
            stop "chain $index does not reach scan_in\[$index\]"
        }
        if {[dict size $trees] != 1} {
            stop "chain $index holds flops of both trees"
        }
        incr on_chain $length
        lappend lines [format "%-6d %6d %-10s %s" $index $length [dict keys $trees] $first]
    }
    set scan_flops 0
    set other_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan_flops
        } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
            lappend other_flops "[plain [$inst getName]] ($master)"
        }
    }
    if {$on_chain != $scan_flops} {
        stop "[expr {$scan_flops - $on_chain}] scan flops are on no chain"
    }
    lappend lines "$on_chain of $scan_flops scan flops on $chain_count chains"
    lappend lines "[llength $other_flops] flops off the chains: [join [lsort $other_flops] {, }]"
    write_report layout.txt $lines
}

clocks {
    # CLOCK INSERTION DELAY
    # One corner a session, on the hand-off parasitics. The functional clocks
    # take the hand-off SDC of func and scan_clk that of shift, both with
    # propagated clocks. A clock pin's insertion delay is its arrival less the
    # arrival at the clock port, so the driving cell that the SDC sets on the
    # port is left out. Each arrival is the mean of the early and late one,
    # which the 5% derates move by equal and opposite shares.
    set corner [setting INTEGRATION_CORNER]
    set mode [setting INTEGRATION_MODE]
    read_libraries $corner
    read_spef [input_file INTEGRATION_SPEF [file join $handoff_dir pbc.spef]]
    set ::clock_tree_built 1
    if {$mode eq "func"} {
        set sdc [input_file INTEGRATION_SDC [file join $handoff_dir pbc_func.sdc]]
        set clocks {core_clk cfg_clk}
    } elseif {$mode eq "shift"} {
        set sdc [input_file INTEGRATION_SDC [file join $handoff_dir pbc_shift.sdc]]
        set clocks {scan_clk}
    } else {
        stop "INTEGRATION_MODE is $mode, not func or shift"
    }

    # The clock ports get no driving cell, so that each delay counts from an
    # ideal edge at the pin, as in the timing model.
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        set ports [lindex $args end]
        set kept [lsearch -all -inline -not -regexp [lmap port $ports {get_name $port}] {^(core|cfg|scan)_clk$}]
        if {[llength $kept] > 0} {
            sdc_set_driving_cell {*}[lrange $args 0 end-1] [get_ports $kept]
        }
    }
    read_sdc $sdc
    lappend lines "corner $corner, mode $mode, constraints $sdc, clock pins without a driving cell"

    # The timer answers an arrival query only once the graph has been timed.
    report_worst_slack -max -digits 1

    lappend lines [format "%-9s %-10s %6s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps]
    foreach name $clocks {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            stop "$sdc defines no clock $name"
        }
        if {![get_property $clock is_propagated]} {
            stop "$name is not propagated in $sdc"
        }
        set port_pin [sta::get_port_pin [get_ports $name]]
        set source [expr {([get_property $port_pin arrival_max_rise] + [get_property $port_pin arrival_min_rise]) / 2.0}]
        set delays [dict create registers {} macros {}]
        foreach pin [all_registers -clock $name -clock_pins] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match ICG* $cell]} {
                continue
            }
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                stop "no arrival of $name at [get_full_name $pin]"
            }
            set kind [expr {[string match fakeram* $cell] ? "macros" : "registers"}]
            dict lappend delays $kind [expr {($late + $early) / 2.0 - $source}]
        }
        foreach kind {registers macros} {
            set values [dict get $delays $kind]
            if {[llength $values] == 0} {
                if {$kind eq "registers" || $name ne "cfg_clk"} {
                    stop "$name reaches no $kind"
                }
                continue
            }
            lappend lines [format "%-9s %-10s %6d %8.1f %8.1f %8.1f" $name $kind {*}[statistics $values]]
        }

        # The port budgets count from the register that the SDC names as the
        # reference of its clock.
        if {$mode eq "func"} {
            set handle [open $sdc]
            set text [read $handle]
            close $handle
            set pattern "-clock \\\[get_clocks \\{$name\\}\\\] \\S+ -add_delay -reference_pin \\\[get_pins \\{(\\S+)\\}\\\]"
            if {![regexp -- $pattern $text -> reference]} {
                stop "$sdc names no reference register for $name"
            }
            set pin [get_pins $reference]
            set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $source}]
            lappend lines [format "%-9s %-10s %6s %8.1f  %s" $name reference - $arrival $reference]
        }
    }

    # CROSSINGS BETWEEN THE TREES
    # Paths between core_clk and cfg_clk are timed in one core_clk cycle from
    # edges aligned at the pins, so their worst slacks bound the misalignment
    # that the chip may bring to the two pins.
    if {$mode eq "func"} {
        foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
            foreach {delay check} {max setup min hold} {
                set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                    -group_path_count 1]
                if {[llength $ends] == 0} {
                    stop "no $check path from $from to $to"
                }
                set slack [get_property [lindex $ends 0] slack]
                lappend lines [format "crossing %-8s to %-8s %-5s slack %8.1f" $from $to $check $slack]
            }
        }
    }
    write_report clocks_${mode}_$corner.txt $lines
}

power {
    # POWER AT THE PEAK WORKLOAD
    # Sign-off's activity from its workload run of the final netlist, on the
    # hand-off parasitics, at the corner's own libraries. The macros have a
    # typical view only, so they draw the same at every corner.
    set corner [setting INTEGRATION_CORNER]
    set activity [input_file INTEGRATION_ACTIVITY [file join $project_root build signoff full activity activity.tcl]]
    read_libraries $corner
    read_spef [input_file INTEGRATION_SPEF [file join $handoff_dir pbc.spef]]
    set ::clock_tree_built 1
    read_sdc [input_file INTEGRATION_SDC [file join $handoff_dir pbc_func.sdc]]
    namespace eval ::so {}
    source $activity
    if {[array size ::so::activity] == 0} {
        stop "$activity sets no activity"
    }

    set totals [dict create cells {0 0 0 0} macros {0 0 0 0}]
    set count 0
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical] || [$inst liberty_cell] eq "NULL"} {
            continue
        }
        set power [sta::instance_power $inst [sta::cmd_scene]]
        if {[llength $power] != 4} {
            stop "no power for [get_full_name $inst]"
        }
        set kind [expr {[string match fakeram* [get_property $inst ref_name]] ? "macros" : "cells"}]
        dict set totals $kind [lmap sum [dict get $totals $kind] value $power {expr {$sum + $value * 1e3}}]
        incr count
    }
    lappend lines "corner $corner, activity $activity, $count cells with a timing view"
    lappend lines [format "%-8s %10s %10s %10s %10s" group internal_mw switching_mw leakage_mw total_mw]
    set all {0 0 0 0}
    foreach kind {cells macros} {
        lappend lines [format "%-8s %10.2f %10.2f %10.3f %10.2f" $kind {*}[dict get $totals $kind]]
        set all [lmap sum $all value [dict get $totals $kind] {expr {$sum + $value}}]
    }
    lappend lines [format "%-8s %10.2f %10.2f %10.3f %10.2f" total {*}$all]
    write_report power_$corner.txt $lines
}

default {
    stop "INTEGRATION_PART is $part, not layout, clocks or power"
}
}

puts "INTEGRATION PASS"
