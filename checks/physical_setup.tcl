set checks_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $checks_dir]
set flow_dir [file join $project_root flow]
source [file join $flow_dir settings.tcl]
set report_dir [file join $project_root build checks_phys reports]
if {[info exists ::env(PHYSICAL_REPORT_DIR)]} {
    set report_dir $::env(PHYSICAL_REPORT_DIR)
}
file mkdir $report_dir
set_thread_count 2
set failures 0

# SRAM power for IR, the specification's estimates at full access rate
set macro_estimate_mw [dict create fakeram_256x64 1.4 fakeram7_64x256 1.4 fakeram_256x128 2.3]
set macro_counts [dict create fakeram_256x64 8 fakeram7_64x256 4 fakeram_256x128 2]

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

# A check that cannot run ends here with a failed verdict, never a pass.
proc stop {message} {
    puts "FAIL $message"
    puts "PHYSICAL $::check_name FAIL (cannot run)"
    exit 1
}

proc verdict {} {
    if {$::failures > 0} {
        puts "PHYSICAL $::check_name FAIL ($::failures)"
        exit 1
    }
    puts "PHYSICAL $::check_name PASS"
}

proc input_file {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set path $::env($variable)
    } else {
        set path $default
    }
    if {![file isfile $path]} {
        stop "$variable: no file at $path"
    }
    return [file normalize $path]
}

set flow_build [file join $project_root build flow]
if {[info exists ::env(FLOW_BUILD)]} {
    set flow_build [file normalize $::env(FLOW_BUILD)]
}

proc final_database {} {
    return [input_file PHYSICAL_DB [file join $::flow_build results asap7 pbc base 6_final.odb]]
}

proc placed_database {} {
    return [input_file PHYSICAL_PLACED [file join $::flow_build place.odb]]
}

proc floorplan_database {} {
    return [input_file PHYSICAL_FLOORPLAN [file join $::flow_build floorplan.odb]]
}

# A second database beside the one that the session works on
proc open_database {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    if {[$database getChip] eq "NULL" || [[$database getChip] getBlock] eq "NULL"} {
        stop "$path holds no block"
    }
    return [[$database getChip] getBlock]
}

proc macros_of {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# LIBRARIES
# corner is SS or TT. The macros have one typical view.
proc read_libraries {corner} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            set files [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
            if {[llength $files] != 1} {
                stop "no single $group $vt $corner library in $::platform_dir/lib/NLDM"
            }
            read_liberty [lindex $files 0]
        }
        read_liberty $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        read_liberty $::platform_dir/lib/NLDM/$macro.lib
    }
}

# CLOCK TREE
# Until the tree is built, one net drives every register clock pin below its
# clock mux or gate. After it, no leaf drives more than a few dozen.
set tree_fanout_limit 64

proc largest_clock_fanout {block} {
    set largest 0
    foreach net [$block getNets] {
        set pins 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr pins
            }
        }
        set largest [expr {max($largest, $pins)}]
    }
    return $largest
}

proc clock_tree_built {} {
    return [expr {[largest_clock_fanout [ord::get_db_block]] <= $::tree_fanout_limit}]
}

# Clock arrivals and power need the tree. Without it one net carries each
# clock to every sink with a slew of nanoseconds, the power analysis caps the
# clock activity on it, and its driver takes the whole net's power.
proc require_clock_tree {} {
    set fanout [largest_clock_fanout [ord::get_db_block]]
    if {$fanout > $::tree_fanout_limit} {
        stop "no clock tree: one net drives $fanout clock pins"
    }
}

# CONSTRAINTS AND PARASITICS
# The functional mode, with propagated clocks once the tree is built.
proc read_functional_constraints {} {
    set ::clock_tree_built [clock_tree_built]
    read_sdc [file join $::project_root constraints func.sdc]
}

proc routed_nets {} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    return $routed
}

# The extracted parasitics reach the timer only through a SPEF file. It is
# kept for each database and taken again while it is newer than the database.
proc load_parasitics {} {
    source [file join $::platform_dir setRC.tcl]
    if {[routed_nets] > 0} {
        set database [final_database]
        set spef [file join $::project_root build checks_phys parasitics [string map {/ _} $database].spef]
        if {![file isfile $spef] || [file mtime $spef] <= [file mtime $database]} {
            file mkdir [file dirname $spef]
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
            write_spef $spef.new
            file rename -force $spef.new $spef
        }
        read_spef $spef
        set source "extracted from the routed wires"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set source "estimated from placement"
    }

    # Only drivers without a load (unread inputs, dummy clock loads) may be
    # left without parasitics.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        stop "cannot read the parasitic annotation"
    }
    set loaded {}
    foreach line [split $annotation "\n"] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] > 0} {
        stop "[llength $loaded] loaded nets have no parasitics, the first driven by [lindex $loaded 0]"
    }
    puts "parasitics $source, left off $unannotated drivers without a load"
    return $source
}

# ACTIVITY
# A workload (VCD or SAIF of the final netlist, PHYSICAL_ACTIVITY with its
# scope in PHYSICAL_ACTIVITY_SCOPE) gives the activity where there is one.
# Without it, OpenSTA derives the clock activity behind the clock muxes from
# their logic function, far below the clock rate, so the mux outputs are set
# to toggle twice in every period of their clock: every register and macro
# is clocked each cycle. A Tcl file that sets pin activities goes on top of
# that, such as the activity that sign-off annotates from its workload run.
proc apply_activity {} {
    set ::workload_activity 0
    set file ""
    if {[info exists ::env(PHYSICAL_ACTIVITY)] && $::env(PHYSICAL_ACTIVITY) ne ""} {
        set file [input_file PHYSICAL_ACTIVITY ""]
    }
    set scope pbc_tb/dut
    if {[info exists ::env(PHYSICAL_ACTIVITY_SCOPE)]} {
        set scope $::env(PHYSICAL_ACTIVITY_SCOPE)
    }
    switch -glob -- $file {
        *.vcd - *.vcd.gz {
            read_vcd -scope $scope $file
            set ::workload_activity 1
            return "workload $file"
        }
        *.saif {
            read_saif -scope $scope $file
            set ::workload_activity 1
            return "workload $file"
        }
        *.tcl - "" {
        }
        default {
            stop "$file is neither VCD, SAIF nor Tcl"
        }
    }

    set roots 0
    foreach inst [get_cells -quiet u_*clock_mux/*] {
        set prefix "[lindex [split [get_full_name $inst] /] 0]/"
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [string first $prefix [get_full_name $net]] == 0} {
                continue
            }
            set clocks [get_property $pin clocks]
            if {[llength $clocks] != 1} {
                stop "clock mux output [get_full_name $pin] carries [llength $clocks] clocks in the functional mode"
            }
            set_power_activity -pins $pin -activity 2 -duty 0.5 -clock $clocks
            incr roots
        }
    }
    if {$roots != 2} {
        stop "found $roots clock mux outputs, not the two of core_clk and cfg_clk"
    }
    set source "every register and macro clocked in each period of its clock"
    if {$file ne ""} {
        # Sign-off's activity file keeps its rates in the ::so namespace.
        namespace eval ::so {}
        source $file
        append source ", then $file"
    }
    return $source
}

proc instance_power_mw {inst} {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $power] != 4} {
        stop "no power for [get_full_name $inst]"
    }
    return [expr {[lindex $power 3] * 1e3}]
}
