set check_name FAULT
source [file join [file dirname [info script]] .. .. checks physical_setup.tcl]
read_libraries SS
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# RECORD READY CLOCKED LATE
# Four hold buffers go ahead of the clock pin of the register that drives
# prim_ready. The signal wires are removed first, so that the check estimates
# every net from placement, the new ones included.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set register [get_cells -of_objects [get_fanin -to [get_ports prim_ready] -startpoints_only -flat]]
set clock_pin [get_pins -of_objects $register -filter "is_clock"]
for {set stage 0} {$stage < 4} {incr stage} {
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $clock_pin \
        -buffer_name late_clock_$stage -net_name late_clock_$stage
}
puts "[get_full_name $register] is clocked through four hold buffers"

write_db $::env(FAULT_OUT)
