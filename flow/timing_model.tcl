set corner $::env(VIEW_CORNER)
set flow_corners [list $corner]
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set handoff_dir [file join $build_dir handoff]
read_db [file join $build_dir results asap7 pbc base 6_final.odb]

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model would count the clock port's driving cell into every arc,
# so the model is written from the functional hand-off SDC without
# set_driving_cell. The SDC is read ahead of the parasitics, because a load
# set after them is timed wrongly until the SPEF is read again.
set handle [open [file join $handoff_dir pbc_func.sdc]]
set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle
set model_sdc [file join $build_dir reports pbc_model_$corner.sdc]
set handle [open $model_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $handle
read_sdc $model_sdc
read_spef [file join $handoff_dir pbc.spef]

# TIMING MODEL
# One corner a session: with several loaded, every view would get the slow
# clock-to-output. The model carries nominal delays, since the writer leaves
# the SDC's derates out, and the top applies its own.
write_timing_model -library_name pbc_$corner -cell_name pbc \
    [file join $handoff_dir pbc_$corner.lib]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
