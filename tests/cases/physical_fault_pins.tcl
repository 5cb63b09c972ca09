read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# VTX_VALID ON THE SOUTH EDGE
# The pin takes the shape of a south pin and sits in the middle of the edge.
set model [[lindex [[$block findBTerm sb_busy] getBPins] 0] getBoxes]
set width [[lindex $model 0] getDX]
set height [[lindex $model 0] getDY]
set layer [[lindex $model 0] getTechLayer]
set bterm [$block findBTerm vtx_valid]
foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
}
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
$pin setPlacementStatus PLACED

write_db $::env(FAULT_OUT)
