set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [file join $project_root build flow]
source [file join $flow_dir settings.tcl]
file mkdir [file join $build_dir reports]

# LIBRARIES
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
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
