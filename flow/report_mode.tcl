# Timing of a routed stage in the functional mode, from its extracted
# parasitics: the shift ECO round repairs with the shift SDC alone, and this
# session shows what its buffers did to the functional paths before sign-off
# reads them. REPORT_STAGE names the database in the build folder; the
# session extracts it and writes <stage>_func_summary.txt.
set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set report_dir [file join $build_dir reports]
set stage $::env(REPORT_STAGE)
set database [file join $build_dir $stage.odb]
if {![file exists $database]} {
    utl::error FLW 70 "$database is missing"
}
set spef [file join $build_dir ${stage}_func.spef]
exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -no_init -exit [file join $flow_dir extract.tcl] >@ stdout 2>@ stderr

# The SDC is read after the parasitics, as sign-off reads it, so that the
# port budgets count from the extracted mean clock arrival.
read_db $database
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}
read_flow_constraints
source [file join $platform_dir setRC.tcl]
source [file join $flow_dir report_timing.tcl]
report_stage_timing ${stage}_func
