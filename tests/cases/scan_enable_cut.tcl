# Bad case for the scan shift check: the first flop of chain 5 has its scan
# enable tied low, so in shift it captures its functional input in place of
# scan_in[5].
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[5\]"] getNet]
set flop ""
while {$flop eq ""} {
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$load eq ""} {
        utl::error CHK 2 "scan_in\[5\] reaches no flop"
    }
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
    } else {
        set net [[$inst findITerm Y] getNet]
    }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_enable_cut_tie]
set low [odb::dbNet_create $block scan_enable_cut_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "Bad case: [$flop getName] SE tied low"
