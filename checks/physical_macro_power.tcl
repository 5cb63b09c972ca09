set check_name "MACRO POWER"
source [file join [file dirname [info script]] physical_setup.tcl]
read_libraries TT
read_db [final_database]
set block [ord::get_db_block]
require_clock_tree
read_functional_constraints
load_parasitics
set activity [apply_activity]
puts "activity $activity"

# POWER OF EACH MACRO
# Typical corner, as the IR analysis takes it. Every macro must count at
# least the specification's estimate for its size.
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 14} {
    stop "[llength $macros] macros in the netlist, 14 expected"
}
set report [open [file join $report_dir macro_power.txt] w]
puts $report "activity: $activity"
puts $report [format "%-58s %-16s %8s %8s" macro master mW estimate]
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set master [get_property $macro ref_name]
    set power [instance_power_mw $macro]
    set estimate [dict get $macro_estimate_mw $master]
    puts $report [format "%-58s %-16s %8.3f %8.1f" [get_full_name $macro] $master $power $estimate]
    if {$power < $estimate} {
        fail [format "%s counts %.3f mW, below the %.1f mW estimate for %s" [get_full_name $macro] $power $estimate $master]
    }
}
close $report
puts [exec cat [file join $report_dir macro_power.txt]]
if {$failures == 0} {
    pass "every macro counts at least its estimate"
}

verdict
