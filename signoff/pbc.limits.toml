# Ausangate-PBC: the specification's limits for the block pbc.

kind = "block"
kit = "asap7"
cells = 100000                                # ceiling, twice the planned 50,000
related_clocks = [["core_clk", "cfg_clk"]]    # cfg_clk is divided from core_clk and edge-aligned at the pins

[limits]
ir_drop_pct = 2.4                             # 3% at 1.25 times the peak-workload power; static drop is linear in current

[routing]
top_layer = "M7"                              # M8 and M9 carry power only
top_supply_layer = "M9"

# CLOCKS

[[timing.clock]]
name = "core_clk"
period_ns = 0.937                             # 1.067 GHz
uncertainty_ns = [0.008, 0.028]
modes = ["func", "mbist"]

[[timing.clock]]
name = "cfg_clk"
period_ns = 1.874                             # 533 MHz
uncertainty_ns = [0.008, 0.028]
modes = ["func", "mbist"]

[[timing.clock]]
name = "scan_clk"
period_ns = 10.0                              # 100 MHz shift
uncertainty_ns = [0.008, 0.028]
modes = ["shift"]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.028]

# PORTS

[[timing.port]]
name = ["prim_*", "vtx_*"]                    # tiler ingress, 65% of the period outside
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func", "mbist"]

[[timing.port]]
name = "m_axi_*"                              # AXI4 to the L2
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func", "mbist"]

[[timing.port]]
name = "s_axil_*"                             # AXI4-Lite from the firmware core
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func", "mbist"]

[[timing.port]]
name = "sb_*"                                 # preempt and status sideband
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
modes = ["func", "mbist"]

[[timing.port]]
name = "*"                                    # every other port, and every port in shift
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# GOALS

[[goal]]
figure = "bench_tile_updates_per_cycle"       # peak workload, one four-tile record every two cycles
min = 2.0

[[goal]]
figure = "bench_checkpoint_cycles"            # preempt to done, every list open, L2 response time excluded
max = 4000

[[goal]]
figure = "die_area_um2"                       # outline fixed at RTL freeze: 313.2 x 187.92 um, 5:3, 53% utilization
min = 58856
max = 58857
