create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name cfg_clk -period 1874 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
