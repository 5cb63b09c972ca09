# CONSTRAINTS THAT THE CI CHECKS MUST REFUSE
create_clock -name core_clk -period 937 [get_ports core_clk]
set_input_delay -clock core_clk 300 [get_ports {prim_valid prim_data[*]}]
set_input_delay -clock core_clk 300 [get_ports tiler_valid]
