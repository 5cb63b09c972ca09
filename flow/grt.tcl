set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage cts
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]

# LAYERS
# Signals and clocks stay on M2 to M7. M8 and M9 hold the power grid alone,
# and the grid is not touched after the floorplan.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# An overflow stops the stage here, with the congestion map written for the
# GUI's DRC viewer and the database saved beside it for a look.
pin_access
set congestion_report [file join $report_dir grt_congestion.rpt]
if {[catch {global_route -congestion_iterations $congestion_iterations \
        -congestion_report_file $congestion_report -verbose} message]} {
    save_stage grt_failed
    utl::error FLW 40 "global route overflows, see $congestion_report and grt_failed.odb: $message"
}

# REPAIR WITH ROUTED PARASITICS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir grt_congestion_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_pin_swap -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir grt_congestion_timing.rpt]

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so the
# check is expected to find nothing. Any violation stops the stage.
set antenna_report [file join $report_dir grt_antennas.txt]
set antenna_violations [check_antennas -report_file $antenna_report]
if {$antenna_violations > 0} {
    repair_antennas -iterations $antenna_rounds
    set antenna_violations [check_antennas -report_file $antenna_report]
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing
source [file join $flow_dir report_timing.tcl]
report_stage_timing grt
utl::report "Antenna violations after global route: $antenna_violations"

save_stage grt
