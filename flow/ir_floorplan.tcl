source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops the solver. The
# value per micron of minimum width is 0.4 ohm a square, as sign-off takes it.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

# CURRENT SPREAD
# The standard cells are not placed yet. A plain global placement in this
# session, which is not saved, spreads them as placement will, and
# legalization puts every cell on its rails.
set_dont_use $dont_use_cells
global_placement -skip_io -density $place_density
detailed_placement

# POWER
# Peak workload at the typical corner, times the margin of the IR limit. Each
# macro counts at the larger of its Liberty energy at the core clock and the
# specification's estimate, and the standard cells share the rest by area.
set supply 0.70
set frequency_ghz [expr {1.0 / 0.937}]
set macro_energy_pj 2.69
set macro_estimate_mw [dict create fakeram_256x64 1.4 fakeram7_64x256 1.4 fakeram_256x128 2.3]
set total_mw [expr {$peak_power_mw * $ir_power_scale}]

set macro_mw 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power [expr {max($macro_energy_pj * $frequency_ghz, [dict get $macro_estimate_mw [$master getName]]) * $ir_power_scale}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
        set macro_mw [expr {$macro_mw + $power}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
set cell_mw [expr {$total_mw - $macro_mw}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set share [expr {[$master getWidth] * [$master getHeight] / $cell_area}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw * $share * 1e-3}]
    }
}

# SOURCES
# Each bump feeds its own net over the whole of its pad on M9.
set report_dir [file join $build_dir reports]
set sources [dict create VDD {} VSS {}]
set handle [open [file join $flow_dir bumps.txt]]
foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line net x y pad
    dict lappend sources $net "$x,$y,$pad,[expr {$net eq "VDD" ? $supply : 0.0}]"
}
close $handle

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set results {}
foreach net {VDD VSS} {
    set source_file [file join $report_dir ir_floorplan_$net.vsrc]
    set handle [open $source_file w]
    puts $handle [join [dict get $sources $net] "\n"]
    close $handle
    set voltage_file [file join $report_dir ir_floorplan_$net.csv]
    analyze_power_grid -net $net -vsrc $source_file -voltage_file $voltage_file

    set handle [open $voltage_file]
    gets $handle
    set worst 0.0
    set worst_pin ""
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set worst_pin "$instance/$terminal ($x, $y)"
        }
    }
    close $handle
    lappend results [format "%-4s worst drop %6.2f mV  %5.2f %%  at %s" $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $worst_pin]
}

# REPORT
set report [open [file join $report_dir ir_floorplan.txt] w]
puts $report [format "power %.1f mW (%.2f times %.1f mW): macros %.1f mW, standard cells %.1f mW" \
    $total_mw $ir_power_scale $peak_power_mw $macro_mw $cell_mw]
puts $report [format "supply %.2f V, limit %.1f %% at %.2f times" $supply $ir_limit_pct $ir_power_scale]
puts $report [join $results "\n"]
close $report
puts [exec cat [file join $report_dir ir_floorplan.txt]]
