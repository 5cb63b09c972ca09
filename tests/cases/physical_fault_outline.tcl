read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# DIE TEN MICRONS TALLER
set die [$block getDieArea]
set extra [expr {10 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra}]]

write_db $::env(FAULT_OUT)
