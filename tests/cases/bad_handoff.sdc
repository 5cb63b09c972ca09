create_clock -name core_clk -period 937 [get_ports {core_clk}]
set_input_delay 375 -clock [get_clocks {core_clk}] [get_ports {m_axi_rdata_bus}]
set_false_path -from [get_pins {u_sequencer/no_such_register/CLK}]
source $::env(PROJECT_ROOT)/constraints/common.tcl
