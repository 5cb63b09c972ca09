set check_name IR
source [file join [file dirname [info script]] physical_setup.tcl]
read_libraries TT
read_db [final_database]
set block [ord::get_db_block]
require_clock_tree
read_functional_constraints
load_parasitics
set activity [apply_activity]
puts "activity $activity"
set bumps_file [input_file PHYSICAL_BUMPS [file join $flow_dir bumps.txt]]

# POWER
# The peak-workload power is the measured one: sign-off's power figure where a
# whole run has given it (PHYSICAL_PEAK_MW), or the power of a workload file.
# Failing both, it is the typical-corner estimate of the settings. It is scaled
# by the IR margin. Each macro counts at the larger of its own power and the
# specification's estimate, and the standard cells share the rest in
# proportion to their own power at this activity.
set supply 0.70
set instances {}
set macro_power [dict create]
set macro_mw 0.0
set cell_mw 0.0
foreach inst [get_cells -hierarchical *] {
    set power [instance_power_mw $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $macro_estimate_mw $master]} {
        set estimate [dict get $macro_estimate_mw $master]
        dict set macro_power [plain_name [sta::sta_to_db_inst $inst]] [list $master $power $estimate]
        set power [expr {max($power, $estimate)}]
        set macro_mw [expr {$macro_mw + $power}]
        lappend instances [list $inst 1 $power]
    } else {
        set cell_mw [expr {$cell_mw + $power}]
        lappend instances [list $inst 0 $power]
    }
}
set counted_mw [expr {$macro_mw + $cell_mw}]
if {[info exists ::env(PHYSICAL_PEAK_MW)] && $::env(PHYSICAL_PEAK_MW) ne ""} {
    set peak_mw $::env(PHYSICAL_PEAK_MW)
    if {![string is double -strict $peak_mw] || $peak_mw <= 0.0} {
        stop "PHYSICAL_PEAK_MW is '$peak_mw', not a power in mW"
    }
    set peak_source "measured"
} elseif {$workload_activity} {
    set peak_mw $counted_mw
    set peak_source "measured on the workload"
} else {
    set peak_mw $peak_power_mw
    set peak_source "estimated"
}
set power_note [format "power counted here %.1f mW (macros %.1f mW)" $counted_mw $macro_mw]
set total_mw [expr {$peak_mw * $ir_power_scale}]
set macro_share_mw [expr {$macro_mw * $ir_power_scale}]
set cell_share_mw [expr {$total_mw - $macro_share_mw}]
if {$cell_mw <= 0.0 || $cell_share_mw <= 0.0} {
    stop [format "no power left for the standard cells (macros %.1f mW of %.1f mW)" $macro_share_mw $total_mw]
}
set cell_scale [expr {$cell_share_mw / $cell_mw}]
foreach entry $instances {
    lassign $entry inst is_macro power
    set scale [expr {$is_macro ? $ir_power_scale : $cell_scale}]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$power * $scale * 1e-3}]
}

# A cell whose supply pin is on no net would drop out of the analysis with
# its power.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    stop "$open supply pins are on no net"
}

# SOURCES
# Each bump feeds its own net over the whole of its pad on M9.
set sources [dict create VDD {} VSS {}]
set handle [open $bumps_file]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni {VDD VSS}} {
        stop "$bumps_file: cannot read '$line'"
    }
    lassign $line net x y pad
    dict lappend sources $net "$x,$y,$pad,[expr {$net eq "VDD" ? $supply : 0.0}]"
}
close $handle

# Every pad must lie on the die and cover M9 straps of its own net.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps $box
            }
        }
    }
    foreach source [dict get $sources $net] {
        lassign [split $source ,] x y pad
        set half [expr {$pad / 2.0}]
        lassign [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
            {expr {round($value * $dbu)}}] x1 y1 x2 y2
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            stop "the $net bump at $x, $y um reaches off the die"
        }
        set covered 0
        foreach box $straps {
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                incr covered
            }
        }
        if {$covered == 0} {
            stop "the $net bump at $x, $y um covers no $net strap on M9"
        }
    }
}

# ANALYSIS
# The platform gives M8 and M9 no resistance, which stops the solver. They
# count at 0.4 ohm a square, as sign-off takes them.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set macro_names [dict create]
foreach inst [macros_of $block] {
    dict set macro_names [$inst getName] 1
    dict set macro_names [plain_name $inst] 1
}
set limit_mv [expr {$ir_limit_pct / 100.0 * $supply * 1e3}]
set results {}
set place_drop [dict create]
foreach net {VDD VSS} {
    if {[llength [dict get $sources $net]] == 0} {
        stop "$bumps_file has no $net bump"
    }
    set source_file [file join $report_dir ir_$net.vsrc]
    set handle [open $source_file w]
    puts $handle [join [dict get $sources $net] "\n"]
    close $handle
    set voltage_file [file join $report_dir ir_$net.csv]
    file delete $voltage_file
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file
    if {![file isfile $voltage_file]} {
        stop "analyze_power_grid wrote no voltages for $net"
    }

    # Worst drop at standard cells and at SRAM power pins, apart, and at
    # each macro
    set worst [dict create cells {0.0 ""} macros {0.0 ""}]
    set seen [dict create cells 0 macros [dict create]]
    set handle [open $voltage_file]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            stop "$voltage_file: cannot read '$line'"
        }
        lassign $fields instance terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {[dict exists $macro_names $instance]} {
            set kind macros
            dict set seen macros $instance 1
            set macro [string map {\\ ""} $instance]
            if {![dict exists $place_drop $net $macro] || $drop > [dict get $place_drop $net $macro]} {
                dict set place_drop $net $macro $drop
            }
        } else {
            set kind cells
            dict incr seen cells
        }
        if {$drop > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $drop "$instance/$terminal ($x, $y)"]
        }
    }
    close $handle
    if {[dict get $seen cells] == 0 || [dict size [dict get $seen macros]] != 14} {
        stop "$voltage_file holds [dict get $seen cells] standard cell pins and [dict size [dict get $seen macros]] of the 14 macros"
    }
    dict set place_drop $net "standard cells" [lindex [dict get $worst cells] 0]
    foreach kind {cells macros} {
        lassign [dict get $worst $kind] drop place
        set drop_mv [expr {$drop * 1e3}]
        set label [expr {$kind eq "cells" ? "standard cells" : "SRAM pins"}]
        lappend results [format "%-4s %-15s %6.2f mV %5.2f %%  %s" $net $label $drop_mv [expr {100.0 * $drop / $supply}] $place]
        if {$drop_mv > $limit_mv} {
            fail [format "%s at %s drops %.2f mV, %.2f %%, over %.1f %%" $net $label $drop_mv [expr {100.0 * $drop / $supply}] $ir_limit_pct]
        }
    }
}

# REPORT
set report [open [file join $report_dir ir.txt] w]
puts $report "activity: $activity"
puts $report "note: $power_note"
puts $report [format "power %.1f mW, %.2f times %.1f mW %s: macros %.1f mW, standard cells %.1f mW" \
    $total_mw $ir_power_scale $peak_mw $peak_source $macro_share_mw $cell_share_mw]
puts $report [format "bumps %s, supply %.2f V, limit %.1f %% (%.1f mV)" $bumps_file $supply $ir_limit_pct $limit_mv]
puts $report [join $results "\n"]

# Drop and power by place. A macro counts at the IR margin times the larger
# of its own power and the estimate.
set places [dict create "standard cells" [list - - - $cell_share_mw]]
foreach macro [lsort [dict keys $macro_power]] {
    lassign [dict get $macro_power $macro] master own estimate
    dict set places $macro [list $master [format %.2f $own] [format %.2f $estimate] \
        [expr {max($own, $estimate) * $ir_power_scale}]]
}
puts $report ""
puts $report [format "%-58s %-16s %7s %8s %7s %8s %6s %8s %6s" place master "own mW" estimate "IR mW" \
    "VDD mV" "VDD %" "VSS mV" "VSS %"]
dict for {place columns} $places {
    set line [format "%-58s %-16s %7s %8s %7.2f" $place {*}$columns]
    foreach net {VDD VSS} {
        if {![dict exists $place_drop $net $place]} {
            stop "no $net drop at $place"
        }
        set drop [dict get $place_drop $net $place]
        append line [format " %8.2f %6.2f" [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
    }
    puts $report $line
}
close $report
puts [exec cat [file join $report_dir ir.txt]]

# MAPS
# Only a session with the GUI draws them: the solver's drop on each rail's M1
# rails, over the macros and the M9 straps.
if {[gui::enabled]} {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop GridX 5
    gui::set_heatmap IRDrop GridY 5
    gui::set_heatmap IRDrop ShowLegend 1
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
    foreach net {VDD VSS} {
        gui::set_heatmap IRDrop Net $net
        gui::set_heatmap IRDrop rebuild
        save_image -area $area -width 1600 [file join $report_dir ir_$net.png]
    }
}

if {$failures == 0} {
    pass "every rail within $ir_limit_pct % at standard cells and SRAM pins"
}

verdict
