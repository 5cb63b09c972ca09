# FUNCTIONAL SETUP GUARD
# The functional round's report step lists the nets whose driver has less
# than eco_setup_guard of functional setup slack; the shift round holds them
# with dont_touch (flow/eco.tcl).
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
