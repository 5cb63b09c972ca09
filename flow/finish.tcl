source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage swap_shift
set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
set results_dir [file join $build_dir results asap7 pbc base]
file mkdir $results_dir

# FILL
set fill_masters {}
foreach vt $vt_flavours {
    foreach cell $fill_cells {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# DATABASE AND NETLIST
write_db [file join $results_dir 6_final.odb]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file join $results_dir 6_final.v]

# GDS
set def_file [file join $results_dir 6_final.def]
write_def $def_file

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vt_flavours {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $macro_masters {
    lappend lef_files $platform_dir/lef/$macro.lef
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set gds_file [file join $results_dir 6_final.gds]
exec $python [file join $flow_dir stream.py] --tech $platform_dir/KLayout/asap7.lyt --def $def_file \
    --lef {*}$lef_files --gds {*}$gds_files --top pbc --allow-empty $empty_macro_layouts \
    --out $gds_file >@ stdout 2>@ stderr
exec $python [file join $flow_dir check_gds.py] --def $def_file --gds $gds_file \
    --lef [lindex $lef_files 0] >@ stdout 2>@ stderr

report_design_area
