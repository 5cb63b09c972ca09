# MODE
set_case_analysis 1 [get_ports test_mode]   ;# scan_clk on every register, reset synchronizers bypassed
set_case_analysis 0 [get_ports mbist_mode]  ;# memory BIST refused

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] common.tcl]
set scan [at_mean_arrival scan_clk]

# EVERY PORT
# In shift only scan_clk runs, so every port is timed against it at half its
# period.
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {core_rst_n cfg_rst_n}} {
        lappend inputs $port
    }
}
set_input_delay {*}$scan -max 5000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 5000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# RESETS
# The resets are asserted asynchronously and bypassed in test mode, so only
# the wire to the synchronizer is bounded, at half a scan_clk period, and hold
# does not apply.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
