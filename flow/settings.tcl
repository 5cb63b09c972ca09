# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {L R SL}                    ;# LVT first, as synthesis maps
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram_256x128}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set threads 8

# OUTLINE
# The die is exactly 5:3 and the core sits five rows inside it. Both sides
# are multiples of 0.54 um times 5 and 3, so rows and sites fit the core
# exactly. The outline is derived in the floorplan note from the synthesis
# with 14 write-out lines a bank and parked lines, at 53% utilization.
set die_width 313.2
set die_height 187.92
set core_margin 1.35
set target_utilization 53.0
set utilization_tolerance 2.0

# MACROS
set macro_halo 2.0                          ;# rows are cut this far around every macro
set bank_band_bottom 18.0                   ;# south strip below the bank band
set bank_band_left 52.0                     ;# west column to the left of it
set pointer_inset 3.0                       ;# tile edge to the first pointer macro
set pointer_channel 10.0                    ;# between the two pointer macros of a tile
set line_channel 15.0                       ;# west of each combining macro, at least
set line_gap 5.0                            ;# pointer pair to combining macro
set builder_inset 6.0                       ;# west core edge to the first block buffer
set builder_channel 10.0
set builder_top_margin 9.0                  ;# block buffers to the north core edge
set mouth_depth 4.0                         ;# soft blockage at each channel mouth

# PINS
set pin_hor_layer M4
set pin_ver_layer M5

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.32
set m7_pitch 10.8
set top_width 1.4                           ;# M8 and M9, interleaved VDD and VSS
set top_spacing 1.0
set top_pitch 4.8
set cut_pitch_m1_m2 0.54                     ;# V1 along the rails: one cut every 0.54 um
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# BUMPS
set bump_pitch 50.0
set bump_pad 16.0
set feed_step 4.0                           ;# feed points along each strap under a pad

# PLACEMENT
set tap_distance 25
set place_density 0.62
set routing_layers M2-M7                    ;# signals M1..M7, M8 and M9 carry power only
set clock_routing_layers M4-M7
set min_routing_layer M2
set max_routing_layer M7
set routing_adjustment 0.25
set ingress_column 1.3                      ;# um, west core edge to each column of ingress registers

# IR DROP
set peak_power_mw 75.0                      ;# top of the typical-corner estimate
set ir_power_scale 1.25
set ir_limit_pct 3.0

# CLOCK TREE
set gate_fanout 16                         ;# flops behind one clock gate copy
set gate_span 25.0                          ;# um, longest side of one copy's group
set clock_gate_master ICGx4_ASAP7_75t_L
set strong_clock_gate_master ICGx8DC_ASAP7_75t_L
set clock_gate_slew 50.0                    ;# ps at the slow corner, against 60 at the typical one
set gate_cluster_size 8                     ;# clock gate copies on one leaf buffer
set gate_cluster_diameter 25.0              ;# um
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L   ;# one for each macro clock pin (25 fF)
set macro_clock_lead 20.0                   ;# ps, macros clocked ahead of their registers
set macro_tap_reach 25.0                    ;# um from the macro clock pin to the tree net
set balance_buffer BUFx2_ASAP7_75t_L        ;# delay steps ahead of the cfg_clk tree
set balance_tolerance 8.0                   ;# ps between the two trees' mean latencies
set port_skew_target 25.0                   ;# ps, port registers held this near their mean
set port_delay_buffer BUFx2_ASAP7_75t_L     ;# delay steps ahead of an early port register

# SCAN ORDER
set scan_window 20.0                        ;# um of a chain's course ordered by clock latency
set scan_end_reach 15.0                     ;# um from a chain's old end to its new one
set scan_step_limit 3.0                     ;# ps of clock latency taken as one step

# SCAN ENABLE
set scan_enable_fanout 24                   ;# SE pins on one leaf buffer
set scan_enable_span 30.0                   ;# um, longest side of a leaf group
set scan_enable_branches 12                 ;# buffers on one buffer above the leaves
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_L
set scan_enable_branch_buffer BUFx8_ASAP7_75t_L

# REPAIR
# Slew and capacitance are repaired with room for the routed wires, which
# come out longer than the placement's estimate.
set slew_margin 15                          ;# percent
set cap_margin 10                           ;# percent
set setup_margin 5.0                        ;# ps
set hold_margin 5.0                         ;# ps
set eco_hold_margin 4.0                     ;# ps, sign-off's extraction reads about 1.3 ps less
set eco_setup_guard 50.0                    ;# ps, functional setup slack that the shift round leaves alone
set eco_route_attempts 4                    ;# ECO routes, each after pins without an access point
set eco_port_hold_margin 4.0                ;# ps, shift round, AXI4 read data only

# ROUTING
# Global-route capacity held back on each layer. M2 shares its tracks with the
# rails and the cell pins' access, so it keeps most in hand.
set layer_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.15 M7 0.15}
set congestion_iterations 100
# Detailed routing runs alone on the machine (its memory, about 45 GB at this
# size, leaves no room beside it), so it takes 12 of the 15 cores. The count
# is pinned: the router's result depends on it.
set route_threads 12
set route_end_iteration 64
set cut_blockage_bloat 0.009                ;# um of V1 blockage around a clock gate's own pin cuts
set antenna_rounds 3

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires around them. Each threshold flavour takes its own fillers, since
# the rows carry the flavour's implant.
set fill_cells {FILLER FILLERxp5}
set empty_macro_layouts {fakeram.*}         ;# the kit ships no layout for these
