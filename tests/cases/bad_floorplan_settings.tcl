# SETTINGS THAT BREAK THE FLOORPLAN TARGETS
set target_utilization 70.0                 ;# the core would be far too large
set macro_halo 6.0                          ;# wider than the cut rows, so cells sit in it
set max_routing_layer M9                    ;# signals on the power layers
set routing_layers M2-M9
