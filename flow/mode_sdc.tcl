set mode $::env(VIEW_MODE)
set flow_corners {slow typical fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set handoff_dir [file join $build_dir handoff]
read_db [file join $build_dir results asap7 pbc base 6_final.odb]

# PARASITICS
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so the extracted parasitics come
# first, as sign-off reads them. With all three corners loaded the register
# is the one nearest the mean at every corner. Each corner reads the SPEF by
# name: read once without a corner, it gave another reference register.
foreach corner $flow_corners {
    read_spef -corner $corner [file join $handoff_dir pbc.spef]
}
source [file join $platform_dir setRC.tcl]

# MODE CONSTRAINTS
# write_sdc resolves every variable, loop and reference register, so the
# file stands alone: the clocks, port budgets and exceptions the block was
# closed with, without the project's scripts.
read_sdc [file join $project_root constraints $mode.sdc]
# Three digits, since at four write_sdc gives the core_clk period as 937.0001.
write_sdc -no_timestamp -digits 3 [file join $handoff_dir pbc_$mode.sdc]
utl::report "[llength [all_clocks]] clocks in the $mode mode"
