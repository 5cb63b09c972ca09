source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set handoff_dir [file join $build_dir handoff]
file mkdir $handoff_dir
read_db [file join $build_dir results asap7 pbc base 6_final.odb]
source [file join $platform_dir setRC.tcl]

# NETLIST AND ABSTRACT
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file join $handoff_dir pbc.v]
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir pbc.lef]

# SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $handoff_dir pbc.spef]

# SDC
# The functional mode as the flow closed it, with propagated clocks and the
# port budgets counted from the mean register arrival. The SDC chooses its
# reference registers when it is read, so it is read after the extracted
# parasitics, as sign-off reads it.
read_spef [file join $handoff_dir pbc.spef]
read_sdc [file join $project_root constraints func.sdc]
write_sdc -no_timestamp [file join $handoff_dir pbc.sdc]
