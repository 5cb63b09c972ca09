source [file join [file dirname [info script]] setup.tcl]

# NETLIST
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design pbc
read_flow_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ABC's buffers are dropped here, since placement repairs the nets again with wires known.
remove_buffers

# SCAN REPLACEMENT
source [file join $flow_dir scan_replace.tcl]

# OUTLINE
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Core coordinates run from the south-west corner of the core. Macro x is kept
# on the site grid and y on a multiple of 2.16 um, where the rows and the M4
# tracks of the macro pins line up. A macro whose side edge would fall under
# an M5 strap pair moves east by sites, because V4 cannot reach the M4 supply
# bars there.
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

proc place_at {pattern x y orientation} {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        utl::error FLW 1 "$pattern matches [llength $matches] macros, not one"
    }
    set inst [lindex $matches 0]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {round(($x + $::core_llx) / 0.054) * 0.054}]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set pair_low [expr {$::m5_offset - $::m5_width / 2.0 - 0.1}]
    set pair_high [expr {$::m5_offset + 1.5 * $::m5_width + $::m5_spacing + 0.1}]
    for {set step 0} {$step < 100} {incr step} {
        set clear 1
        foreach edge [list $x [expr {$x + $width}]] {
            set phase [expr {fmod($edge - $::core_llx - $pair_low + 10 * $::m5_pitch, $::m5_pitch)}]
            if {$phase < $pair_high - $pair_low} {
                set clear 0
            }
        }
        if {$clear} {
            break
        }
        set x [expr {$x + 0.054}]
    }
    set y [expr {round(($y + $::core_lly) / 2.16) * 2.16}]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return $inst
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [master_size fakeram_256x64] pointer_width pointer_height
lassign [master_size fakeram7_64x256] line_width line_height
lassign [master_size fakeram_256x128] block_width block_height

# Bank band: four tiles east of the west column. The two pointer macros sit at
# the bottom of a tile with their pin edges facing across a channel, and the
# combining macro above them turns its pin edge west to the tile's own channel.
set tile_width [expr {($core_width - $bank_band_left) / 4.0}]
set channels {}
set blocked {}
for {set bank 0} {$bank < 4} {incr bank} {
    set tile_x [expr {$bank_band_left + $bank * $tile_width}]
    set low_x [expr {$tile_x + $pointer_inset}]
    set high_x [expr {$low_x + $pointer_width + $pointer_channel}]
    set line_x [expr {$tile_x + $tile_width - $line_width - 2.0}]
    set line_y [expr {$bank_band_bottom + $pointer_height + $line_gap}]
    if {$line_x - $tile_x < $line_channel} {
        utl::error FLW 2 "bank $bank: the combining channel is [expr {$line_x - $tile_x}] um wide"
    }
    place_at "gen_bank?$bank?.u_bank/*pointer?0?*u_macro" $low_x $bank_band_bottom MY
    place_at "gen_bank?$bank?.u_bank/*pointer?1?*u_macro" $high_x $bank_band_bottom R0
    place_at "gen_bank?$bank?.u_bank/*u_line_sram*u_macro" $line_x $line_y R0
    lappend channels [list [expr {$low_x + $pointer_width}] $bank_band_bottom $high_x [expr {$bank_band_bottom + $pointer_height}]]
    lappend channels [list $tile_x $line_y $line_x [expr {$line_y + $line_height}]]
}

# West column: the two block buffers face each other across a channel, with
# room between them and the west pins for the vertex ingress registers.
set block_y [expr {$core_height - $builder_top_margin - $block_height}]
set block_high_x [expr {$builder_inset + $block_width + $builder_channel}]
place_at "u_builder*u_block_sram?0?*u_macro" $builder_inset $block_y MY
place_at "u_builder*u_block_sram?1?*u_macro" $block_high_x $block_y R0
lappend channels [list [expr {$builder_inset + $block_width}] $block_y $block_high_x [expr {$block_y + $block_height}]]

set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
if {[llength $macros] != 14} {
    utl::error FLW 3 "[llength $macros] macros in the netlist, 14 expected"
}

# KEEP-OUTS AND TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages across both mouths of every macro channel keep the spreading
# logic out of the wires that enter there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    foreach {mouth_low mouth_high} [list [expr {$y1 - $mouth_depth}] $y1 $y2 [expr {$y2 + $mouth_depth}]] {
        set box [lmap value [list $x1 $mouth_low $x2 $mouth_high] {expr {round($value * $dbu)}}]
        lassign $box bx1 by1 bx2 by2
        set blockage [odb::dbBlockage_create $block \
            [expr {$bx1 + round($core_llx * $dbu)}] [expr {$by1 + round($core_lly * $dbu)}] \
            [expr {$bx2 + round($core_llx * $dbu)}] [expr {$by2 + round($core_lly * $dbu)}]]
        $blockage setSoft
    }
}

# PINS
# Tiler ingress on the west edge (vertex words north, records south), AXI4 on
# the north edge facing the L2, and everything else on the south edge.
set half_height [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [get_ports {vtx_*}] -region left:$half_height-$die_height
set_io_pin_constraint -pin_names [get_ports {prim_*}] -region left:0-$half_height
set_io_pin_constraint -pin_names [get_ports {m_axi_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports {s_axil_* sb_* test_mode scan_en scan_in* scan_out* mbist_mode \
    core_clk cfg_clk scan_clk core_rst_n cfg_rst_n}] -region bottom:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 0.096

# POWER GRID
source [file join $flow_dir pdn.tcl]

# UTILIZATION
# The 53% rule counts standard cells after scan replacement, taps and macros
# over the core. The outline that would give exactly the target is reported
# beside the fixed one.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set needed_core [expr {($cell_area + $macro_area) / ($target_utilization / 100.0)}]
set needed_width [expr {sqrt($needed_core * 5.0 / 3.0) + 2 * $core_margin}]
set report [open [file join $build_dir reports floorplan.txt] w]
puts $report "standard cells and taps  [format %.1f $cell_area] um2"
puts $report "macros                   [format %.1f $macro_area] um2"
puts $report "core                     [format %.1f $core_area] um2 ([format %.2f $core_width] x [format %.2f $core_height] um)"
puts $report "utilization              [format %.2f $utilization] %"
puts $report "die at $target_utilization %           [format %.1f $needed_width] x [format %.1f [expr {$needed_width * 0.6}]] um"
close $report
puts [exec cat [file join $build_dir reports floorplan.txt]]

save_stage floorplan
