# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M5 and M6 at the platform's pitch, M7 at
# twice that, and M8 and M9 as fine interleaved straps well under the 16 um
# bump pad, so that every pad lands on three or four straps of its own net.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core_grid -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 1.0
add_pdn_stripe -grid core_grid -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset 1.0
# The M1 and M2 rails overlap along their whole length, where the default via
# array puts a V1 cut at the cut pitch, about four million on the die. The
# detailed router holds every one of them in memory; one cut every 0.54 um
# keeps the two rails in parallel between the M5 straps (5.4 um apart).
add_pdn_connect -grid core_grid -layers {M1 M2} -cut_pitch $cut_pitch_m1_m2
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the deck.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The macros' supply pins are M4 bars across their full width. The core M5
# straps run over the macros and take them down with V4.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen
