source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# PARASITICS
# Clock wires are estimated on M5, where the tree will run, in place of the
# platform's average.
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# FIRST PLACEMENT
# A quick placement without the pins gives the flops a place for the scan
# chains and the pins a place to face.
global_placement -skip_io -density $place_density
source [file join $flow_dir scan_stitch.tcl]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 0.096

# PORT BUFFERS
# buffer_ports leaves out the inputs under case analysis, which switch in the
# other modes, so those get their buffer by hand.
buffer_ports
foreach port {test_mode scan_en mbist_mode} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_input -net_name ${port}_buffered
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
source [file join $flow_dir report_place.tcl]

save_stage place
