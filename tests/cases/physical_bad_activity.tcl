# BLOCK BUFFER CLOCKED ONE CYCLE IN FIVE
set pin [get_pins -of_objects [get_cells {u_builder/u_block_sram[1]/u_macro}] -filter "is_clock"]
set_power_activity -pins $pin -activity 0.4 -duty 0.5 -clock core_clk
