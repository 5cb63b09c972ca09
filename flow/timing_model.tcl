set flow_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set handoff_dir [file join $build_dir handoff]
read_db [file join $build_dir results asap7 pbc base 6_final.odb]
read_spef [file join $handoff_dir pbc.spef]

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the clock port's driving cell into every arc,
# so the model is written from the hand-off SDC without set_driving_cell.
set handle [open [file join $handoff_dir pbc.sdc]]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell}]
close $handle
set model_sdc [file join $build_dir reports pbc_model_$::env(VIEW_CORNER).sdc]
set handle [open $model_sdc w]
puts $handle [join $lines \n]
close $handle
read_sdc $model_sdc

# TIMING MODEL
# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
write_timing_model -library_name pbc_$::env(VIEW_CORNER) -cell_name pbc \
    [file join $handoff_dir pbc_$::env(VIEW_CORNER).lib]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
