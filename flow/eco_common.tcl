# ECO ROUNDS: WHAT THE THREE SESSIONS SHARE
# Sourced after setup.tcl by flow/eco.tcl (repair and report steps) and
# flow/eco_route.tcl.

# MODE
# The flow times the functional mode, so a first round repairs the routed
# database in it and a second round, from the first one's result, repairs
# hold in shift with the shift SDC alone. Shift paths have a 10 ns clock, so
# its round cannot see the functional setup that a hold buffer eats into.
set eco_mode func
if {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne ""} {
    set eco_mode $::env(ECO_MODE)
}
lassign [dict get {func {route eco} shift {eco eco_shift}} $eco_mode] input_stage output_stage

# The repair step writes 1 here when it saved the database for a route, 0
# when nothing needed a round and it saved the result at once.
set round_file [file join $build_dir ${output_stage}_round.txt]

proc round_needed {} {
    if {![file exists $::round_file]} {
        utl::error FLW 69 "$::round_file is missing: run the repair step first"
    }
    set handle [open $::round_file]
    set value [string trim [read $handle]]
    close $handle
    if {$value ni {0 1}} {
        utl::error FLW 71 "$::round_file holds '$value', not 0 or 1"
    }
    return $value
}

# The wires of the given nets, special nets left alone.
proc unroute_nets {nets} {
    foreach net $nets {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# FUNCTIONAL SETUP GUARD
# The functional round's report step lists the nets whose driver has less
# than eco_setup_guard of functional setup slack; the shift round holds them
# with dont_touch.
proc write_setup_guard {file} {
    global eco_setup_guard
    set handle [open $file w]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        } else {
            set pin {}
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set pin [get_ports [$bterm getName]]
                }
            }
        }
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $eco_setup_guard} {
            puts $handle [$net getName]
            incr count
        }
    }
    close $handle
    utl::report "Functional setup guard: $count nets under $eco_setup_guard ps written to $file"
}
