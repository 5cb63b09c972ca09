set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage grt
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]

# DETAILED ROUTE
# The guides come with the database from global routing.
if {![grt::have_routes]} {
    utl::error FLW 50 "grt.odb holds no global routes"
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
source [file join $flow_dir cut_blockages.tcl]
set_thread_count $route_threads
set drc_report [file join $report_dir drt_drc.rpt]
set route_options [list -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# The kit has no antenna rules, so a clean check is expected. Each repair
# round would need another detailed route.
set antenna_report [file join $report_dir drt_antennas.txt]
set antenna_violations [check_antennas -report_file $antenna_report]
for {set round 0} {$antenna_violations > 0 && $round < $antenna_rounds} {incr round} {
    repair_antennas
    detailed_route {*}$route_options
    set antenna_violations [check_antennas -report_file $antenna_report]
}

# CHECKS
# The router's own markers are counted from its last report. Open nets or
# markers stop the flow here, with the database saved aside for a look.
set drc_count 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
set unrouted [expr {![design_is_routed]}]
report_design_area
utl::report "Router markers: $drc_count, antenna violations: $antenna_violations"
if {$drc_count > 0 || $unrouted || $antenna_violations > 0} {
    save_stage route_failed
    utl::error FLW 51 "detailed route left $drc_count markers, $antenna_violations antenna violations, unrouted nets: $unrouted"
}
save_stage route
