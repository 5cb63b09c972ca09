# V1 BLOCKAGES AT CLOCK GATE PINS
# The clock gates' pins carry V1 cuts of their own. The deck wants 23 nm
# corner to corner between two V1 cuts where the technology LEF gives the
# router 18 nm, so the router set a V1 of its own 20.6 nm from one (run
# dr24-signoff). Each such cut of every ICG master gets a V1 blockage
# cut_blockage_bloat wider all round, so that the router keeps its V1 cuts
# 27 nm away or reaches the pin on its M2 strap. A master is done once.
set cut_layer [[ord::get_db_tech] findLayer V1]
set bloat [expr {round($cut_blockage_bloat * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set blocked_masters 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![string match ICG* [$master getName]]} {
            continue
        }
        set existing {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $cut_layer} {
                lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set added 0
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $cut_layer} {
                        continue
                    }
                    set blockage [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
                        [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
                    if {$blockage ni $existing} {
                        odb::dbBox_create $master $cut_layer {*}$blockage
                        incr added
                    }
                }
            }
        }
        if {$added > 0} {
            incr blocked_masters
        }
    }
}
utl::report "V1 blockages added around the pin cuts of $blocked_masters clock gate masters"
