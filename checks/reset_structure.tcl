source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
suppress_message ORD 2011
set netlist $::env(CHECK_NETLIST)
set_thread_count 2

proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

# DESIGN
if {![file exists $netlist]} {
    stop "no netlist $netlist"
}
if {[string match *.odb $netlist]} {
    read_db $netlist
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $netlist
    link_design pbc
}
set block [ord::get_db_block]

# CELL CLASSES
# The trace passes buffers and inverters anywhere, and any other gate only
# inside the synchronizer's own instance, where synthesis builds the test_mode
# bypass mux. Any other gate is logic that the asynchronous stage must not reach.
proc cell_class {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    if {[regexp {^DFFASRHQN} $name]} {
        return asynchronous
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        return flop
    }
    if {[regexp {^(ICG|DHL|DLL)} $name]} {
        return latch
    }
    if {[regexp {^(BUF|HB|INV)} $name]} {
        return buffer
    }
    return gate
}

proc prefix {name} {
    set slash [string last / $name]
    return [string range $name 0 $slash]
}

# TRACE
set asynchronous {}
foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] eq "asynchronous"} {
        lappend asynchronous $inst
    }
}
if {[llength $asynchronous] == 0} {
    stop "no DFFASRHQN flop in $netlist"
}

set violations 0
foreach source $asynchronous {
    set source_name [$source getName]
    set home [prefix $source_name]
    set output [[$source findITerm QN] getNet]
    if {$output eq "NULL"} {
        puts "$source_name: QN open"
        continue
    }
    set reached [dict create asynchronous 0 flop 0 passed 0 outside 0]
    set queue [list [list $output $source_name]]
    set visited [dict create [$output getName] 1]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net path
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                puts "FAIL: $path -> port [$bterm getName]"
                dict incr reached outside
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            set pin [[$iterm getMTerm] getName]
            set class [cell_class [$inst getMaster]]
            set inside [expr {[prefix $name] eq $home}]
            set sink "$path -> $name/$pin ([[$inst getMaster] getName])"
            if {($class eq "asynchronous" || $class eq "flop") && $pin eq "D" && $inside} {
                dict incr reached $class
            } elseif {$class eq "buffer" || ($class eq "gate" && $inside)} {
                dict incr reached passed
                foreach next [$inst getITerms] {
                    if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
                        set next_net [$next getNet]
                        if {![dict exists $visited [$next_net getName]]} {
                            dict set visited [$next_net getName] 1
                            lappend queue [list $next_net "$path -> $name"]
                        }
                    }
                }
            } else {
                if {[dict get $reached outside] < 10} {
                    puts "FAIL: $sink"
                }
                dict incr reached outside
            }
        }
    }
    puts [format "%-28s reaches %d asynchronous, %d plain flops of its synchronizer and %d other loads, through %d cells" \
        $source_name [dict get $reached asynchronous] [dict get $reached flop] [dict get $reached outside] [dict get $reached passed]]
    incr violations [dict get $reached outside]
}

if {$violations > 0} {
    puts "RESET STRUCTURE FAIL: $violations loads outside the synchronizers of [llength $asynchronous] asynchronous flops in $netlist"
    exit 1
}
puts "RESET STRUCTURE PASS: [llength $asynchronous] asynchronous flops reach only their next stage and their own synchronizer's flops in $netlist"
