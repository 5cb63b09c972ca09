set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set report_dir [file join $build_dir reports]
set spef [file join $build_dir route.spef]
exec env EXTRACT_DB=[file join $build_dir route.odb] EXTRACT_SPEF=$spef \
    openroad -no_init -exit [file join $flow_dir extract.tcl] >@ stdout 2>@ stderr

load_stage route
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source [file join $flow_dir report_timing.tcl]
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}

proc violations {} {
    set failing 0
    foreach corner $::flow_corners {
        foreach path_delay {max min} {
            lassign [corner_slack $corner $path_delay] worst total count
            incr failing $count
        }
    }
    return $failing
}

# REPAIR ROUND
# Every instance and net is noted before the repair, so that the nets whose
# pins changed or moved lose their wires and are routed again. The rest of
# the routing stays.
set failing [violations]
utl::report "Endpoints failing with extracted parasitics: $failing"
if {$failing > 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
        }
    }

    remove_fillers
    set_routing_layers -signal $routing_layers -clock $clock_routing_layers
    global_route -start_incremental
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
        -skip_pin_swap -repair_tns 100 -verbose
    detailed_placement
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::report "ECO: [dict size $touched] nets to route again"
    global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]
    global_connect

    set drc_report [file join $report_dir eco_drc.rpt]
    detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
    set handle [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$drc_count > 0 || ![design_is_routed]} {
        save_stage eco_failed
        utl::error FLW 60 "the ECO route left $drc_count markers or open nets"
    }

    # After a round, slack is estimated from the global routes, since the
    # extraction no longer holds.
    estimate_parasitics -global_routing
}

# REPORTS
report_stage_timing eco
save_stage eco
