read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}

# POINTER MACRO TURNED R180
set macro [find_inst "gen_bank?1?.u_bank/*pointer?1?*u_macro"]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient R180
lassign [$macro getLocation] origin_x origin_y
set turned [$macro getBBox]
$macro setLocation [expr {$origin_x + $x - [$turned xMin]}] [expr {$origin_y + $y - [$turned yMin]}]
$macro setPlacementStatus FIRM
set box [$macro getBBox]

# FLOP IN THE HALO
# One micron east of the macro's edge, inside its 2 um halo.
set flop [find_inst "u_ingress/*"]
$flop setPlacementStatus PLACED
$flop setLocation [expr {[$box xMax] + $dbu}] [expr {[$box yMin] + 4 * $dbu}]

write_db $::env(FAULT_OUT)
