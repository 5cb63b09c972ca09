read_db $::env(PICTURE_DB)
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false

# The routed picture shows signal and clock wires. The supply straps stay
# hidden, since M8 and M9 would cover everything else.
if {[info exists ::env(PICTURE_ROUTING)]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
}

# Standard cells are drawn only when a row is a few pixels high, so the
# picture is taken large and scaled down afterwards.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
# PICTURE_HIGHLIGHT names instances to mark, as a pattern (u_ingress/* for one).
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}
save_image -area $area -width 3000 $::env(PICTURE_FILE)
exit
