set mode $::env(VIEW_MODE)

# setup.tcl is written for openroad, and plain OpenSTA lacks two of its
# commands.
proc suppress_message {tool id} {
    suppress_msg $id
}
proc set_thread_count {count} {}
source [file join [file dirname [info script]] setup.tcl]
set handoff_dir [file join $build_dir handoff]
set sdc_file [file join $handoff_dir pbc_$mode.sdc]
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set sdc_file [file normalize [file join $project_root $::env(VIEW_SDC)]]
}
set problems {}

# SELF-CONTAINED TEXT
# The SDC must not reach outside the hand-off folder: no source, no
# environment, no file or process access.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {(^|[\s\[;])(source|exec|open|file|glob|load|package)\s} $line]
        || [regexp {env\(|::env|\$env} $line]} {
        lappend problems "line $number reaches outside the file: [string trim $line]"
    }
}

# NETLIST AND PARASITICS
read_verilog [file join $handoff_dir pbc.v]
link_design pbc
read_spef [file join $handoff_dir pbc.spef]

# CONSTRAINTS
# Every message of read_sdc counts: a warning is an object that matched
# nothing or a command that was dropped.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} error]
set messages [sta::redirect_string_end]
if {$failed} {
    lappend problems "read_sdc stopped: $error"
}
foreach line [split $messages \n] {
    if {[string trim $line] ne ""} {
        lappend problems $line
    }
}
if {![llength [all_clocks]]} {
    lappend problems "no clock defined"
}

# Every driver with a load has parasitics. Unused input ports and the clock
# tree's dummy loads drive nothing, so the SPEF has no net for them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    lappend problems "report_parasitic_annotation gave no counts"
}
set unloaded 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr unloaded
    } else {
        lappend problems "$name drives a net without parasitics"
    }
}
if {$unloaded + [llength [lsearch -all -regexp $problems {drives a net without}]] != $unannotated} {
    lappend problems "report_parasitic_annotation counts $unannotated drivers, of which not every one was read"
}
if {$partial > 0} {
    lappend problems "$partial drivers with part of their net annotated"
}

# RESULT
set name [file tail $sdc_file]
foreach problem $problems {
    puts "  $problem"
}
if {[llength $problems]} {
    puts "FAIL $name in the $mode mode: [llength $problems] problems"
    exit 1
}
puts "PASS $name in the $mode mode: [llength [all_clocks]] clocks, [llength [split $text \n]] lines, no message, every loaded driver annotated ($unloaded without a load)"
