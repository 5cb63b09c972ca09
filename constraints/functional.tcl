# CORE_CLK AND CFG_CLK
# cfg_clk is divided from core_clk outside the block with its edges aligned at
# the pins, so the two are timed together and paths between them get one
# core_clk cycle.
create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name cfg_clk -period 1874 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] common.tcl]
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# TILER INGRESS
set tiler_inputs [get_ports {prim_valid prim_data[*] vtx_valid vtx_data[*]}]
set tiler_outputs [get_ports {prim_ready vtx_ready}]
set_input_delay {*}$core -max 610 $tiler_inputs
set_input_delay {*}$core -min 0 $tiler_inputs
set_output_delay {*}$core -max 610 $tiler_outputs
set_output_delay {*}$core -min 0 $tiler_outputs

# AXI4 MASTER
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core -max 375 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 375 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AXI4-LITE SLAVE
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg -max 940 $axil_inputs
set_input_delay {*}$cfg -min 0 $axil_inputs
set_output_delay {*}$cfg -max 940 $axil_outputs
set_output_delay {*}$cfg -min 0 $axil_outputs

# SIDEBAND
set_input_delay {*}$core -max 420 [get_ports sb_preempt]
set_input_delay {*}$core -min 0 [get_ports sb_preempt]
set_output_delay {*}$core -max 420 [get_ports {sb_busy sb_done sb_error sb_irq}]
set_output_delay {*}$core -min 0 [get_ports {sb_busy sb_done sb_error sb_irq}]

# TEST PORTS
set test_inputs [get_ports {test_mode scan_en scan_in[*] mbist_mode}]
set_input_delay {*}$core -max 468.5 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 468.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# RESETS
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so only the wire to the synchronizer is bounded, at one period
# of its own clock, and hold does not apply.
set_max_delay -ignore_clock_latency 937 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1874 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
