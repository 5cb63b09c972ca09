set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set report_dir [file join $build_dir reports]

source [file join $flow_dir eco_common.tcl]

# STEPS
# A round runs in three sessions, so that the detailed route does not carry
# the repair session's timing data and global router (7.5 GB before its
# first iteration in run dr24-rails, 3.6 GB alone): this file's repair step saves the
# database with the new cells placed and the touched nets unrouted,
# flow/eco_route.tcl routes it in a session of its own, and this file's
# report step times the result. The repair step writes the constraints as it
# read them (write_sdc keeps each port budget's reference register), so that
# the report step times the routed database against the same budgets as the
# single session did.
set eco_step repair
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) ne ""} {
    set eco_step $::env(ECO_STEP)
}
if {$eco_step ni {repair report}} {
    utl::error FLW 67 "ECO_STEP is $eco_step, not repair or report"
}
set constraints_file [file join $build_dir ${output_stage}_constraints.sdc]

if {$eco_step eq "report"} {
    # REPORTS
    # After a round the new database is extracted again for the report, and
    # the shift SDC is read again so that the report holds the ports to
    # sign-off's budgets, without the round's own margin.
    set round_needed [round_needed]
    if {![file exists $constraints_file]} {
        utl::error FLW 68 "$constraints_file is missing: run the repair step first"
    }
    read_db [file join $build_dir $output_stage.odb]
    set spef [file join $build_dir $input_stage.spef]
    if {$round_needed} {
        set spef [file join $build_dir $output_stage.spef]
        exec env EXTRACT_DB=[file join $build_dir $output_stage.odb] EXTRACT_SPEF=$spef \
            openroad -no_init -exit [file join $flow_dir extract.tcl] >@ stdout 2>@ stderr
    }
    foreach corner $flow_corners {
        read_spef -corner $corner $spef
    }
    if {$eco_mode eq "shift" && $round_needed} {
        read_sdc [file join $project_root constraints $eco_mode.sdc]
    } else {
        # The written constraints hold no procedures: the project's boundary
        # file brings the clock arrival measures that the reports use, and
        # the written file then sets every constraint as the repair step read it.
        source [file join $project_root constraints common.tcl]
        read_sdc $constraints_file
    }
    source [file join $platform_dir setRC.tcl]
    source [file join $flow_dir report_timing.tcl]
    source [file join $flow_dir clock_tree.tcl]
    report_stage_timing $output_stage
    if {$eco_mode eq "func"} {
        write_setup_guard [file join $build_dir eco_setup_guard.txt]
    }
    exit
}

file delete -force [file join $build_dir ${output_stage}_unrouted.odb] $round_file $constraints_file
set spef [file join $build_dir $input_stage.spef]
exec env EXTRACT_DB=[file join $build_dir $input_stage.odb] EXTRACT_SPEF=$spef \
    openroad -no_init -exit [file join $flow_dir extract.tcl] >@ stdout 2>@ stderr

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures when it is read. It is read after the extracted parasitics, as
# sign-off reads it: read before them, it took a reference register 15 ps
# later than the mean and hid that much of the ports' hold misses in shift.
read_db [file join $build_dir $input_stage.odb]
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}
if {$eco_mode eq "func"} {
    read_flow_constraints
} else {
    read_sdc [file join $project_root constraints $eco_mode.sdc]
}
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
source [file join $flow_dir report_timing.tcl]
source [file join $flow_dir clock_tree.tcl]

# PORT HOLD MARGIN
# A full reroute after the shift round took a few ps back from the AXI4 read
# data's hold, so in that round its minimum input delay is lowered by a margin
# of its own. These inputs have about 280 ps of functional setup slack. The
# other inputs keep the common margin: a buffer that the same margin put on
# vtx_valid cost 38 ps on its path to the ingress clock gates, which have
# 20 ps of functional setup slack.
if {$eco_mode eq "shift"} {
    set read_data [get_ports m_axi_rdata*]
    set scan_reference [at_mean_arrival scan_clk]
    set_input_delay {*}$scan_reference -max 5000 $read_data
    set_input_delay {*}$scan_reference -min [expr {-$eco_port_hold_margin}] $read_data
}

write_sdc -no_timestamp $constraints_file

# CROSS-TREE HOLD MARGIN
# In shift both trees run on scan_clk, so a path from a register of one tree
# to a register of the other sees the difference of the two trees'
# latencies, and the full reroute after the round moves the trees apart: in
# run shift-hold it took up to 2.6 ps from such paths, repaired at the common
# 1 ps margin. The round therefore repairs them again, after the common
# repair, to a margin of their own, with every other net held by dont_touch.
# Paths within one tree share its latency and keep the common margin. (A
# hold uncertainty on the capturing clock pins would have served as well, but
# OpenSTA's report_checks did not end within 15 minutes once one pin had it.)
set eco_cross_tree_hold_margin 5.0          ;# ps, shift round, paths between the two trees

# The registers, macros and clock gates that hang on one tree: every load
# reached from the clock mux's output through buffers, inverters and gates.
proc tree_sinks {mux} {
    set block [ord::get_db_block]
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        utl::error FLW 61 "clock mux $mux not found"
    }
    set nets [list [[$inst findITerm Y] getNet]]
    set seen [dict create]
    set sinks {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match ICG* $master] && $pin eq "CLK"} {
                lappend sinks [$load getName]
                lappend nets [[$load findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend sinks [$load getName]
            }
        }
    }
    return $sinks
}

# The nets into the data pins of the registers, macros and clock gates that
# capture, within the given hold slack, a path launched on the other tree.
proc cross_tree_capture_nets {slack_max} {
    set tree [dict create]
    foreach {name mux} {core u_core_clock_mux/_4_ cfg u_cfg_clock_mux/_4_} {
        foreach sink [tree_sinks $mux] {
            if {[dict exists $tree $sink]} {
                utl::error FLW 62 "$sink hangs on both clock trees"
            }
            dict set tree $sink $name
        }
    }
    utl::report [format "Clock trees: %d loads on core_clk's, %d on cfg_clk's" \
        [llength [lsearch -all [dict values $tree] core]] [llength [lsearch -all [dict values $tree] cfg]]]
    set nets [dict create]
    set paths 0
    set worst ""
    foreach end [find_timing_paths -path_delay min -slack_max $slack_max -group_path_count 100000 \
            -endpoint_path_count 16 -unique_paths_to_endpoint] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if {[get_property $start is_port] || [get_property $finish is_port]} {
            continue
        }
        set launch [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
        set capture [[sta::sta_to_db_inst [get_cells -of_objects $finish]] getName]
        foreach name [list $launch $capture] {
            if {![dict exists $tree $name]} {
                utl::error FLW 63 "$name: its clock pin hangs on neither tree"
            }
        }
        if {[dict get $tree $launch] ne [dict get $tree $capture]} {
            incr paths
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            set net [sta::sta_to_db_net [get_nets -of_objects $finish]]
            dict set nets [$net getName] $net
        }
    }
    utl::report [format "Cross-tree hold paths within %.1f ps: %d (worst %s ps), into %d nets" \
        $slack_max $paths $worst [dict size $nets]]
    return [dict values $nets]
}

proc pin_names {net} {
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc violations {} {
    set failing 0
    foreach corner $::flow_corners {
        foreach path_delay {max min} {
            lassign [corner_slack $corner $path_delay] worst total count
            incr failing $count
        }
    }
    incr failing [sta::max_slew_violation_count]
    incr failing [sta::max_capacitance_violation_count]
    return $failing
}

# CFG_CLK BALANCE
# The clock tree stage balances the two trees on estimated wires, and the core
# tree's long wires come out faster once extracted. Delay cells of the
# configuration root chain are taken out here, one for every cell delay by
# which the configuration tree is late.
proc clock_means {} {
    set core [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]]
    set cfg [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure cfg_clk] 2] slow]]
    return [list $core $cfg]
}

# Only the functional round measures the two trees: shift has scan_clk alone.
set chain {}
set surplus 0
if {$eco_mode eq "func"} {
    lassign [clock_means] core_mean cfg_mean
    for {set index 0} {[$block findInst cfg_balance_$index] ne "NULL"} {incr index} {
        lappend chain [$block findInst cfg_balance_$index]
    }
    if {[llength $chain] >= 2} {
        set step [expr {[sta::time_sta_ui [pin_latency [get_pins cfg_balance_0/A] cfg_clk slow]]
            - [sta::time_sta_ui [pin_latency [get_pins cfg_balance_1/A] cfg_clk slow]]}]
        set surplus [expr {min([llength $chain] - 1, int(round(($cfg_mean - $core_mean) / $step)))}]
    }
    utl::report [format "Extracted mean latency: core_clk %.1f ps, cfg_clk %.1f ps; %d delay cells to remove" \
        $core_mean $cfg_mean [expr {max(0, $surplus)}]]
}

# FUNCTIONAL PATCH
# The RTL change of review row DR-31 holds command_idle low while the next
# value of bist_draining is high, so that a second BIST start is refused
# while the first drains. A database synthesized before that change gets the
# same logic as an inverter and an AND gate at the D pin of command_idle. One
# whose command_idle already depends on bist_draining needs nothing.
# The functional round applies it, so the shift round finds it in place.
set idle_flop [get_cells {u_sequencer/command_idle$_SDFF_PP0_}]
set draining_flop [get_cells {u_sequencer/bist_draining$_SDFFE_PP0P_}]
set patch_needed 0
if {$eco_mode eq "func"} {
    set idle_sources {}
    foreach pin [get_fanin -to [get_pins -of_objects $idle_flop -filter "lib_pin_name == D"] -startpoints_only -flat] {
        lappend idle_sources [get_full_name [get_cells -of_objects $pin]]
    }
    set patch_needed [expr {[get_full_name $draining_flop] ni $idle_sources}]
}

proc patch_command_idle {idle_flop draining_flop} {
    set block [ord::get_db_block]
    set idle [sta::sta_to_db_inst $idle_flop]
    set draining [sta::sta_to_db_inst $draining_flop]
    set idle_input [$idle findITerm D]
    set idle_next [$idle_input getNet]
    set draining_next [[$draining findITerm D] getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] eco_idle_inv]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] eco_idle_and]
    set inverted [odb::dbNet_create $block eco_idle_draining_n]
    set patched [odb::dbNet_create $block eco_idle_next]
    [$inverter findITerm A] connect $draining_next
    [$inverter findITerm Y] connect $inverted
    [$gate findITerm A] connect $idle_next
    [$gate findITerm B] connect $inverted
    [$gate findITerm Y] connect $patched
    $idle_input disconnect
    $idle_input connect $patched
    lassign [$idle getLocation] x y
    foreach inst [list $inverter $gate] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    utl::report "Functional patch: command_idle held low while bist_draining is next high"
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 46.85 ps of the mean
# clock arrival over all registers, the scan chains' ends included, since
# scan_in and scan_out are timed on core_clk in func. The functional round
# reports where they stand on the extracted database.
proc report_port_spread {} {
    global core_port_patterns
    set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]]
    set values [dict values [port_register_latencies [core_port_registers $core_port_patterns]]]
    utl::report [format "Port registers: %d, %.1f to %.1f ps from the mean of every register (%.1f ps)" [llength $values] \
        [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] $mean]
}

if {$eco_mode eq "func"} {
    report_port_spread
}

# FUNCTIONAL SETUP GUARD
# The shift round times shift alone, and its hold buffers could take setup
# slack from functional paths: one on prim_valid cost the record skid's clock
# gate enables 17.8 ps in run rebuild. The functional round lists the nets
# whose driver has less than eco_setup_guard of functional setup slack, and
# the shift round holds them with dont_touch.
set guard_file [file join $build_dir eco_setup_guard.txt]
set guarded {}
if {$eco_mode eq "shift"} {
    if {![file exists $guard_file]} {
        utl::error FLW 64 "$guard_file is missing: run the functional round first"
    }
    set handle [open $guard_file]
    foreach name [split [string trim [read $handle]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 65 "guarded net $name is not in the database"
        }
        if {![$net isDoNotTouch]} {
            lappend guarded $net
        }
    }
    close $handle
    utl::report "Functional setup guard: [llength $guarded] nets held in the shift round"
}

# REPAIR ROUND
set failing [violations]
utl::report "Endpoints failing with extracted parasitics: $failing, functional patch needed: $patch_needed"
set cross_pending 0
if {$eco_mode eq "shift"} {
    set cross_pending [llength [cross_tree_capture_nets $eco_cross_tree_hold_margin]]
}
set round_needed [expr {$failing > 0 || $surplus > 0 || $patch_needed || $cross_pending > 0}]
if {$round_needed} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set net_pins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set net_pins [$net getName] [pin_names $net]
        }
    }

    # Setup is repaired by sizing and threshold swaps alone: new buffers
    # would need the global routes of their nets, which a routed database
    # no longer holds (RSZ-0074). Slew repair and hold buffers go in at the
    # load pins.
    remove_fillers
    set_routing_layers -signal $routing_layers -clock $clock_routing_layers
    global_route -start_incremental

    # The chain is numbered from the tree end, so its last cells sit next to
    # the clock mux.
    for {set index 0} {$index < $surplus} {incr index} {
        set cell [lindex $chain end-$index]
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    if {$patch_needed} {
        patch_command_idle $idle_flop $draining_flop
    }
    foreach net $guarded {
        $net setDoNotTouch 1
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
        -skip_pin_swap -skip_buffer_removal -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    if {$eco_mode eq "shift"} {
        set cross_nets [cross_tree_capture_nets $eco_cross_tree_hold_margin]
        if {[llength $cross_nets] > 0} {
            set held {}
            foreach net [$block getNets] {
                if {![$net isSpecial] && ![$net isDoNotTouch]} {
                    $net setDoNotTouch 1
                    lappend held $net
                }
            }
            foreach net $cross_nets {
                if {$net ni $guarded} {
                    $net setDoNotTouch 0
                }
            }
            repair_timing -hold -hold_margin $eco_cross_tree_hold_margin -verbose
            foreach net $held {
                $net setDoNotTouch 0
            }
            cross_tree_capture_nets $eco_cross_tree_hold_margin
        }
    }
    foreach net $guarded {
        $net setDoNotTouch 0
    }

    # Only new and resized cells may move: the others are locked while the
    # placement is legalized, so that few routed nets lose their wires. A new
    # cell keeps a site free on each side, so that it leaves its neighbours'
    # pins reachable.
    set new_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend new_cells [get_cells [$inst getName]]
        }
    }
    if {[llength $new_cells] > 0} {
        set_placement_padding -instances $new_cells -left 1 -right 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # ROUTE
    # Only the nets whose pins changed, or whose cells were resized or moved,
    # lose their wires. Where the router finds a pin without an access point
    # (DRT-1231), that cell's nets lose theirs too and the route runs again.
    # Should markers remain, every signal net is routed again on the guides,
    # as an earlier version of this stage always did.
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
                || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed_cells $inst
        }
    }
    set touched [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && (![dict exists $net_pins [$net getName]]
                || [dict get $net_pins [$net getName]] ne [pin_names $net])} {
            dict set touched [$net getName] $net
        }
    }
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    global_route -end_incremental -congestion_report_file [file join $report_dir ${output_stage}_congestion.rpt]
    unroute_nets [dict values $touched]
    utl::report "ECO: [llength $changed_cells] cells changed, [dict size $touched] nets routed again"
    global_connect

    save_stage ${output_stage}_unrouted
} else {
    save_stage $output_stage
}
set handle [open $round_file w]
puts $handle $round_needed
close $handle
