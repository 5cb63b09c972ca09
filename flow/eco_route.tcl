# ECO ROUTE
# The detailed route of an ECO round (flow/eco.tcl), in a session of its own:
# the repair step saved the database with its new and changed cells placed,
# the touched nets without wires and their global routes as guides. Only the
# database is read: the router needs no timing, so the session holds no
# constraints and no parasitics. A round with nothing to repair has already
# saved its result, and this session leaves it alone.
set flow_corners slow
source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir eco_common.tcl]
set report_dir [file join $build_dir reports]
set round_needed [round_needed]
if {!$round_needed} {
    utl::report "ECO route: the $eco_mode round changed nothing, $output_stage.odb stands"
    exit
}
read_db [file join $build_dir ${output_stage}_unrouted.odb]
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# ROUTE
# Only the nets whose pins changed, or whose cells were resized or moved,
# lost their wires in the repair step. Where the router finds a pin without
# an access point (DRT-1231), that cell's nets lose theirs too and the route
# runs again. Should markers remain, every signal net is routed again on the
# guides, as an earlier version of this stage always did.
set drc_report [file join $report_dir ${output_stage}_drc.rpt]
source [file join $flow_dir cut_blockages.tcl]
set_thread_count $route_threads
set routed 0
for {set attempt 0} {$attempt < $eco_route_attempts && !$routed} {incr attempt} {
    # The incremental route gets a third of the iterations: on run route
    # a partial reroute that had not converged by then stayed at 318
    # markers to the end, and the full reroute below is the way out.
    set incremental_iterations [expr {max(8, $route_end_iteration / 3)}]
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $incremental_iterations -verbose 1} message]} {
        set cells [regexp -all -inline {No access point for (\S+)/[^/\s]+ \(} $message]
        if {[llength $cells] == 0} {
            error $message
        }
        foreach {match name} $cells {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error $message
            }
            unroute_nets [lmap iterm [$inst getITerms] {$iterm getNet}]
            utl::report "ECO: $name has a pin without an access point, its nets routed again"
        }
        continue
    }
    set handle [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$drc_count > 0} {
        utl::report "ECO: $drc_count markers left, every signal net routed again"
        unroute_nets [$block getNets]
        detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
    }
    set routed 1
}
set_thread_count $threads
if {!$routed} {
    utl::error FLW 66 "the ECO route found pins without access points $eco_route_attempts times"
}
set handle [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
if {$drc_count > 0 || ![design_is_routed]} {
    save_stage ${output_stage}_failed
    utl::error FLW 60 "the ECO route left $drc_count markers or open nets"
}
save_stage $output_stage
