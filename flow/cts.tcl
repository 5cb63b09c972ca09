set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
load_stage place
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file join $build_dir reports]
source [file join $flow_dir report_timing.tcl]
source [file join $flow_dir clock_tree.tcl]

# PARASITICS
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, away from the
# registers that they talk to. Their clock pins leave the net now and are hung
# on the register tree once it is built. Their registers are found first,
# while the macros are still timed.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_registers [$inst getName] [macro_registers [get_cells [$inst getName]]]
        lappend macros $inst
    }
}
foreach inst $macros {
    [$inst findITerm clk] disconnect
}

# CLOCK GATE SPLITTING
# A gate that drives hundreds of flops sits at the top of its own subtree, so
# its enable is checked a whole subtree earlier than the flops that launch it.
# Each gate is cloned until every copy drives at most gate_fanout flops within
# gate_span, and each copy is placed at its group's centre and sized up to
# drive its group without a tree of its own. The tree then reaches the
# copies as leaves, one gate delay ahead of the flops.
proc split_by_location {items limit span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $limit && max($width, $height) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_by_location [lrange $sorted $half end] $limit $span]]
}

set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set groups [split_by_location $loads $gate_fanout [expr {$gate_span * $dbu}]]
    $gate swapMaster [[ord::get_db] findMaster $clock_gate_master]
    set index 0
    foreach group $groups {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {$index == 0} {
            $gate setLocation $x $y
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$index"]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set output [odb::dbNet_create $block "[$gated getName]_split_$index"]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            incr gate_copies
        }
        incr index
    }
}
utl::report "Clock gates: $gate_copies copies added"

# SCAN ENABLE TREE
# Placement's repair buffers the scan enable as chains of 40 and more buffers
# in a row, about 5 ns from the port to the last SE pin, which misses the
# shift setup at the scan clock. The chain is taken out and the loads get a
# tree built by location: leaf buffers for groups of at most
# scan_enable_fanout pins within scan_enable_span, and above them levels of
# at most scan_enable_branches buffers each, up to the port's input buffer.
proc buffer_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [buffer_loads [[$inst findITerm Y] getNet]] more_loads more_buffers
            lappend loads {*}$more_loads
            lappend buffers {*}$more_buffers
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    return [list $loads $buffers]
}

proc build_buffer_level {block items master prefix level} {
    set drivers {}
    set index 0
    foreach group $items {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set name ${prefix}_${level}_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $output
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $output
        }
        lassign [[$buffer findITerm A] getAvgXY] found ax ay
        lappend drivers [list [$buffer findITerm A] $ax $ay]
        incr index
    }
    return $drivers
}

# The root is the output of the port's input buffer.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
set input_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![string match BUF* [[$input_buffer getMaster] getName]]} {
    utl::error FLW 30 "scan_en has no single input buffer"
}
set scan_root [[$input_buffer findITerm Y] getNet]
lassign [buffer_loads $scan_root] scan_loads scan_chain
foreach buffer $scan_chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
set level 0
set items [split_by_location $scan_loads $scan_enable_fanout [expr {$scan_enable_span * $dbu}]]
set items [build_buffer_level $block $items $scan_enable_leaf_buffer scan_enable_tree $level]
while {[llength $items] > $scan_enable_branches} {
    incr level
    set groups [split_by_location $items $scan_enable_branches [expr {4 * $level * $scan_enable_span * $dbu}]]
    set items [build_buffer_level $block $groups $scan_enable_branch_buffer scan_enable_tree $level]
}
foreach item $items {
    [lindex $item 0] connect $scan_root
}
utl::report "Scan enable: [llength $scan_chain] buffers replaced by a tree of [expr {$level + 1}] levels\
    over [llength $scan_loads] loads"

global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# CLOCK TREES
# Only the two roots after the clock muxes get a tree. The gate copies drive
# their flops directly. The tree builder counts the gates as macros, which it
# would hang four to a leaf across up to 168 um, so their clusters are bounded
# like the register clusters.
set root_nets {}
foreach mux {u_core_clock_mux/_4_ u_cfg_clock_mux/_4_} {
    lappend root_nets [[[$block findInst $mux] findITerm Y] getNet]
}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -clk_nets [lmap net $root_nets {$net getName}] -sink_clustering_enable -repair_clock_nets \
    -macro_clustering_size $gate_cluster_size -macro_clustering_max_diameter $gate_cluster_diameter
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# STRONG CLOCK GATES
# Wide groups of the write-out registers come out slow at the flops. A copy
# whose output slew is over clock_gate_slew at the slow corner is swapped
# for the stronger gate, which has nearly three times the clock pin load and
# so is kept off the others.
set strong_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set slew [get_property [get_pins -of_objects $gate -filter "direction == output"] slew_max]
    if {$slew > $clock_gate_slew} {
        [sta::sta_to_db_inst $gate] swapMaster [[ord::get_db] findMaster $strong_clock_gate_master]
        incr strong_gates
    }
}
utl::report "Clock gates over $clock_gate_slew ps: $strong_gates swapped for $strong_clock_gate_master"
detailed_placement
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each macro gets a buffer of its own, fed from the ungated tree net near its
# clock pin whose latency plus that buffer comes nearest the mean of the
# macro's own registers, less a small lead. The lead gives the read cycle a
# little time and the macro inputs' 50 ps hold some relief. A second pass
# takes the buffer's measured delay and moves the taps that missed.
lassign [::clock_arrival::measure core_clk] clock_name register_pins register_means
set latencies [tree_latencies [lindex $root_nets 0]]
set macro_targets {}
set macro_index 0
foreach inst $macros {
    set times {}
    foreach register [dict get $macro_registers [$inst getName]] {
        set register_pin [get_pins -quiet -of_objects $register -filter "is_clock==1"]
        if {$register_pin ne "" && [dict exists $register_pins $register_pin]} {
            lappend times [sta::time_sta_ui [dict get $register_pins $register_pin slow]]
        }
    }
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $macro_clock_lead}]
    set net [choose_tap [$inst findITerm clk] $target 25.0 $latencies]

    # The buffer goes just outside the macro's pin edge.
    set clock_iterm [$inst findITerm clk]
    lassign [$clock_iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {([$box xMin] - 3 * $dbu) / double($dbu)}]
    } else {
        set buffer_x [expr {([$box xMax] + 3 * $dbu) / double($dbu)}]
    }
    set buffer [add_clock_buffer macro_clkbuf_$macro_index $macro_clock_buffer $net [list $clock_iterm] \
        $buffer_x [expr {$pin_y / double($dbu)}]]
    dict set macro_targets $inst [list $target $buffer]
    incr macro_index
}
global_connect
detailed_placement
estimate_parasitics -placement

set latencies [tree_latencies [lindex $root_nets 0]]
set moves {}
dict for {inst value} $macro_targets {
    lassign $value target buffer
    set input [[$buffer findITerm A] getNet]
    set actual [sta::time_sta_ui [pin_latency [get_pins [$inst getName]/clk] core_clk slow]]
    set delay [expr {$actual - [dict get $latencies $input]}]
    if {abs($actual - $target) > $balance_tolerance} {
        lappend moves [list $buffer [choose_tap [$inst findITerm clk] $target $delay $latencies]]
    }
}
foreach move $moves {
    lassign $move buffer net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
}
estimate_parasitics -placement
::clock_arrival::measure core_clk
dict for {inst value} $macro_targets {
    lassign $value target buffer
    set actual [sta::time_sta_ui [pin_latency [get_pins [$inst getName]/clk] core_clk slow]]
    utl::report [format "%s: target %.1f ps, clocked at %.1f ps from %s" [$inst getName] $target $actual \
        [[[$buffer findITerm A] getNet] getName]]
}
utl::report "Macro taps moved in the second pass: [llength $moves]"

# CFG_CLK AGAINST CORE_CLK
# The configuration tree is small and comes out far earlier than the core
# tree. Buffers go in at its root, after the clock mux, until the two means
# agree at the slow corner. That also balances them in shift, where scan_clk
# reaches both muxes together.
set cfg_root [lindex $root_nets 1]
for {set step 0} {$step < 40} {incr step} {
    set core_mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]]
    set cfg_mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure cfg_clk] 2] slow]]
    if {$core_mean - $cfg_mean < $balance_tolerance} {
        break
    }
    lassign [[$cfg_root getFirstOutput] getAvgXY] found root_x root_y
    set loads [lsearch -all -inline -not [$cfg_root getITerms] [$cfg_root getFirstOutput]]
    add_clock_buffer cfg_balance_$step $balance_buffer $cfg_root $loads \
        [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]
    estimate_parasitics -placement
}
utl::report [format "cfg_clk balanced with %d buffers: core %.1f ps, cfg %.1f ps" $step $core_mean $cfg_mean]

# PORT REGISTERS
# The registers that capture or launch a core_clk port must lie near their
# own mean clock arrival, since the port budgets are counted from it. An
# ungated register sits a clock gate's delay ahead of the gated ones, so each
# register that is early by more than port_skew_target gets a delay buffer in
# front of its clock pin, one more in each pass while it stays early.
set port_registers [core_port_registers {prim_valid prim_data[*] vtx_valid vtx_data[*] prim_ready vtx_ready m_axi_* sb_*}]
for {set pass 0} {$pass < 4} {incr pass} {
    set latencies [port_register_latencies $port_registers]
    set values [dict values $latencies]
    set port_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early [dict keys [dict filter $latencies script {name latency} {
        expr {$latency < $port_mean - $port_skew_target}
    }]]
    utl::report [format "Port registers, pass %d: %d, mean %.1f ps, %.1f to %.1f ps, %d early" $pass \
        [llength $values] $port_mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $early]]
    if {[llength $early] == 0} {
        break
    }
    foreach name $early {
        set iterm [[sta::sta_to_db_inst [dict get $port_registers $name]] findITerm CLK]
        lassign [$iterm getAvgXY] found x y
        add_clock_buffer port_delay_${pass}_[incr port_delay_count] $port_delay_buffer [$iterm getNet] \
            [list $iterm] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
global_connect
detailed_placement

# SCAN CHAINS IN CLOCK TREE ORDER
# Placement stitched the chains by location alone, so neighbours on a chain
# hung on leaves up to 140 ps apart, and hold repair put about 12,500
# buffers on the shift paths (run dr24-signoff). The chains are stitched
# again now that the leaves are known.
estimate_parasitics -placement
source [file join $flow_dir scan_order.tcl]

# CONSTRAINTS WITH THE TREE
# The SDC now takes the port budgets from the mean register arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_pin_swap -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_cts -out_file [file join $report_dir cts_tree.txt]
report_stage_timing cts

save_stage cts
