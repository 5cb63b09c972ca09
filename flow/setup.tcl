set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
source [file join $flow_dir settings.tcl]

# BUILD FOLDER
# FLOW_BUILD moves every database and report of the stages, so that a trial
# can run beside the main build. A relative path counts from the project root.
set build_dir [file join $project_root build flow]
if {[info exists ::env(FLOW_BUILD)] && $::env(FLOW_BUILD) ne ""} {
    set build_dir [file normalize [file join $project_root $::env(FLOW_BUILD)]]
}
file mkdir [file join $build_dir reports]

# LIBRARIES
# Stages up to placement time the slow corner alone. A later stage sets
# flow_corners to {slow fast} before it sources this file, and the hand-off
# views also name the typical corner. The macros have a typical view only,
# which stands in at every corner.
suppress_message STA 1212

# The kit's FF file of the RVT SIMPLE group lacks a few arcs of the slow one
# (RVT XOR, XNOR and HA cells, which synthesis does not map), and the macros'
# one view is read again for the fast corner.
suppress_message STA 1111
suppress_message STA 1140
if {![info exists flow_corners]} {
    set flow_corners slow
}
set corner_suffix {slow SS typical TT fast FF}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    set suffix [dict get $corner_suffix $corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
# FLOW_THREADS lowers the count for a session that runs beside other jobs.
if {[info exists ::env(FLOW_THREADS)] && $::env(FLOW_THREADS) ne ""} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# The flow times the functional mode with scan_en and mbist_mode left free,
# so that repair buffers their nets and shift gets hold repair. The scan
# enable is timed in shift against half a scan_clk period, not at the core
# clock. Until the clock tree stage has built its tree its setup is left out;
# after that a plain 4 ns path delay bounds it, and hold keeps the core clock.
proc read_flow_constraints {} {
    read_sdc [file join $::project_root constraints func.sdc]
    unset_case_analysis [get_ports {scan_en mbist_mode}]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_max_delay -ignore_clock_latency 4000 -from [get_ports scan_en]
    } else {
        set_false_path -setup -from [get_ports scan_en]
    }
    # In shift every port is timed against scan_clk's mean arrival over all
    # registers, which the core tree sets, so the AXI4-Lite inputs are held
    # against core_clk's mean as well as cfg_clk's.
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay \
        [get_ports -filter "direction == input" s_axil_*]
}

proc load_stage {name} {
    global build_dir
    read_db [file join $build_dir $name.odb]
    read_flow_constraints
    source [file join $::platform_dir setRC.tcl]
}

proc save_stage {name} {
    global build_dir
    write_db [file join $build_dir $name.odb]
}
