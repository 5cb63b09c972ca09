# Bad case for the four-state reset check: the register behind prim_ready
# loses its reset. Its D takes its own QN, so it keeps toggling an unknown
# start value and prim_ready stays unknown after reset.
set net [[[ord::get_db_block] findBTerm prim_ready] getNet]
set driver [[$net getFirstOutput] getInst]
while {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
}
if {![string match SDFH* [[$driver getMaster] getName]]} {
    utl::error CHK 1 "prim_ready is driven by [$driver getName], not by a scan flop"
}
set data [$driver findITerm D]
$data disconnect
$data connect [[$driver findITerm QN] getNet]
puts "Bad case: [$driver getName] D now takes its own QN"
