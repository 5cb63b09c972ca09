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
# flow_corners to {slow fast} before it sources this file. The macros have a
# typical view only, which stands in at both corners.
suppress_message STA 1212

# The kit's FF file of the RVT SIMPLE group lacks a few arcs of the slow one
# (RVT XOR, XNOR and HA cells, which synthesis does not map), and the macros'
# one view is read again for the fast corner.
suppress_message STA 1111
suppress_message STA 1140
if {![info exists flow_corners]} {
    set flow_corners slow
}
set corner_suffix {slow SS fast FF}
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
set_thread_count $threads

# The flow times the functional mode with scan_en and mbist_mode left free,
# so that repair buffers their nets and shift gets hold repair. The scan
# enable tree needs no setup repair at the core clock, since it is timed in
# shift at the scan clock.
proc read_flow_constraints {} {
    read_sdc [file join $::project_root constraints func.sdc]
    unset_case_analysis [get_ports {scan_en mbist_mode}]
    set_false_path -setup -from [get_ports scan_en]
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
