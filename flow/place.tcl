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
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 0.096

# TILER INGRESS AT THE WEST PINS
# The tiler leaves about 300 ps inside the block. Left to the placer, the
# record registers follow their loads into the bank band, up to 190 um from
# their pins, and the clock gate copies and the enables from prim_valid and
# vtx_valid follow them (run dr24-flow). Each data register is therefore set
# beside its own pin, and each stream's control registers and clock gates at
# the middle of its data registers. They stay fixed through global placement
# and are legalized with the rest.
set dbu [$block getDbUnitsPerMicron]
set ingress_x [expr {round($core_margin * $dbu)}]
set ingress_step [expr {round($ingress_column * $dbu)}]
set stream_ports {record prim_data word vtx_data}
set data_cells {}
set control_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![string match u_ingress/* $name] || !([string match SDF* $master] || [string match ICG* $master])} {
        continue
    }
    if {[regexp {^u_ingress/(record|word)_(head|skid)\[(\d+)\]} $name -> stream slot bit]} {
        set box [[$block findBTerm "[dict get $stream_ports $stream]\[$bit\]"] getBBox]
        set x [expr {$ingress_x + ($slot eq "head" ? 0 : $ingress_step)}]
        dict lappend data_cells $stream [list $inst $x [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[regexp {^u_ingress/(?:u_)?(record|word)_} $name -> stream]} {
        dict lappend control_cells $stream $inst
    } else {
        utl::error FLW 20 "$name belongs to neither ingress stream"
    }
}
set ingress_cells {}
dict for {stream cells} $data_cells {
    set ys [lmap cell $cells {lindex $cell 2}]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach inst [dict get $control_cells $stream] {
        lappend cells [list $inst [expr {$ingress_x + 2 * $ingress_step}] $middle]
    }
    foreach cell $cells {
        lassign $cell inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ingress_cells $inst
    }
}
utl::report "Tiler ingress: [llength $ingress_cells] registers and clock gates set at the west pins"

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

# W READY CONE
# The logic between m_axi_wready and the clock gates of the W registers is
# held midway between the pin and those registers through the timing-driven
# pass. That pass sees one gate with an ideal clock, so it leaves the cone
# among the port's other control logic. The clock tree stage then splits each
# gate into copies beside its registers, and the copies take their clock
# early, so a cone far from both ends fails setup.
set enables {}
set sum_x 0
set sum_y 0
set registers 0
foreach gate {u_memory_port/u_w_main_gate u_memory_port/u_w_skid_gate} {
    lappend enables [get_pins $gate/u_icg/ENA]
    set icg [sta::sta_to_db_inst [get_cells $gate/u_icg]]
    foreach iterm [[[$icg findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr registers
        }
    }
}
set box [[$block findBTerm m_axi_wready] getBBox]
set x [expr {round(([$box xMin] + [$box xMax]) / 4.0 + $sum_x / $registers / 2.0)}]
set y [expr {round(([$box yMin] + [$box yMax]) / 4.0 + $sum_y / $registers / 2.0)}]
set port_loads [lmap iterm [[[$block findBTerm m_axi_wready] getNet] getITerms] {$iterm getInst}]
set fanin [lmap cell [get_fanin -to $enables -only_cells -flat] {get_full_name $cell}]
set ready_cells {}
foreach cell [get_fanout -from [get_ports m_axi_wready] -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [get_full_name $cell] in $fanin && $inst ni $port_loads
            && ![regexp {^(ICG|SDF|DFF)} [get_property $cell ref_name]]} {
        $inst setLocation [expr {$x + [llength $ready_cells] * $dbu / 2}] $y
        $inst setPlacementStatus FIRM
        lappend ready_cells $inst
    }
}
utl::report "Ready cone of m_axi_wready: [llength $ready_cells] cells set at [format {%.1f %.1f} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]"

# GLOBAL PLACEMENT
# CI (PLACE_STOP=global, below) places without the timing-driven passes and
# their resizer runs, which take most of its time. What CI checks on this
# database (the constraints of each mode with ideal clocks, the taps, the
# floorplan and the scan chains) does not depend on where the timing-driven
# passes move the cells; only the whole sign-off run judges slack.
set ci_stop [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]
if {$ci_stop} {
    global_placement -density $place_density
} else {
    global_placement -timing_driven -density $place_density
}
foreach inst [concat $ingress_cells $ready_cells] {
    $inst setPlacementStatus PLACED
}

# CI STOP
# CI takes the flow through global placement alone. The cells are legalized,
# since the CI checks run check_placement and the early run judges taps by
# the rows. The database gets a name of its own, so that no later stage
# reads it.
if {$ci_stop} {
    detailed_placement
    check_placement -verbose
    global_connect
    save_stage global_place
    exit
}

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
