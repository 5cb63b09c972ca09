source [file join [file dirname [info script]] setup.tcl]
set mode $::env(CHECK_MODE)
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_db [file join $build_dir place.odb]
}
source [file join $platform_dir setRC.tcl]
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL $::mode_label $message"
    incr ::failures
}
set mode_label "\[$mode\]"

# CONSTRAINTS
# Any warning while the mode's SDC is read is a name that matches nothing or a
# command that did not apply.
sta::redirect_string_begin
set sdc_file [file join $project_root constraints $mode.sdc]
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
set read_error [catch {read_sdc $sdc_file} message]
set warnings [sta::redirect_string_end]
if {$read_error} {
    fail "the SDC stops: $message"
}
foreach line [split $warnings "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "SDC: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
# The report is named after the SDC, because CI checks the bad SDC in func
# beside the mode's own, and a shared report would mix the two.
set setup_report [file join $build_dir reports check_setup_[file rootname [file tail $sdc_file]].txt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    fail "check_setup: [lindex $lines 0] (see $setup_report)"
}

# MACROS
# check_placement stops the script on an illegal cell or macro.
check_placement
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] is not fixed inside the core"
    }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    fail "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net: $message"
    }
}

if {$failures > 0} {
    puts "CI CHECKS FAIL $mode_label ($failures)"
    exit 1
}
puts "CI CHECKS PASS $mode_label"
