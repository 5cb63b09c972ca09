set database $::env(CHECK_DB)
set output_dir $::env(CHECK_OUT)
set chain_count 16
set flop_delay_ns 0.05

proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

set_thread_count 2
file mkdir $output_dir
read_db $database
set block [ord::get_db_block]

# A bad case edits the database here, before anything is traced or written.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
}

# CHAINS
# Each chain is followed back from scan_out[i] to scan_in[i] through buffers,
# inverters and scan flops. Every SDFH flop and every inverter inverts.

set chain_lines {}
set on_chain 0
for {set index 0} {$index < $chain_count} {incr index} {
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    if {$out_port eq "NULL" || $in_port eq "NULL"} {
        stop "chain $index has no port scan_in or scan_out"
    }
    set in_net [$in_port getNet]
    set net [$out_port getNet]
    set length 0
    set inversions 0
    set last ""
    while {$net ne "NULL" && $net ne $in_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            stop "chain $index: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFH} $master]} {
            incr length
            incr inversions
            if {$last eq ""} {
                set last [$inst getName]
            }
            set first [$inst getName]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            stop "chain $index: [$inst getName] ($master) drives net [$net getName]"
        }
    }
    if {$net eq "NULL" || $length == 0} {
        stop "chain $index does not reach scan_in\[$index\]"
    }
    incr on_chain $length
    puts [format "chain %2d  %5d flops  %5d inversions  %s ... %s" $index $length $inversions $first $last]
    lappend chain_lines "chain_length\[$index\] = $length;" "chain_inverting\[$index\] = [expr {$inversions % 2}];"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "$on_chain of $scan_flops scan flops on $chain_count chains"
if {$on_chain != $scan_flops} {
    stop "[expr {$scan_flops - $on_chain}] scan flops are on no chain"
}

set chain_file [open [file join $output_dir chains.vh] w]
puts $chain_file "// Written by checks/sim_netlist.tcl from $database"
puts $chain_file [join $chain_lines \n]
close $chain_file

# NETLIST
# The physical-only cells have no function and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
set raw [file join $output_dir netlist_raw.v]
write_verilog -remove_cells $physical $raw

# SIMULATION COPY
# The kit has Verilog models for the RVT cells alone, so LVT and SLVT cells
# take the RVT model of the same function. Every flop output gets a small
# delay, because the cells have none. Without it a flop deeper in the clock
# tree samples its neighbor's new value, and chains lose bits.
set handle [open $raw]
set text [read $handle]
close $handle
regsub -all {_ASAP7_75t_(L|SL)\y} $text {_ASAP7_75t_R} text

set pin_count [regexp -all {\.QN\(} $text]
set header_end [string first ";" $text [string first "module pbc" $text]]
if {$header_end < 0} {
    stop "the written netlist has no module pbc"
}
set pieces [list [string range $text 0 $header_end] "\n"]
set wires {}
set assigns {}
set start [expr {$header_end + 1}]
set count 0
while {[regexp -indices -start $start {\.QN\((\\\S+ |[^\\\s)][^\s)]*)\s*\)} $text match net]} {
    lappend pieces [string range $text $start [expr {[lindex $match 0] - 1}]]
    lappend pieces ".QN(flop_output_$count)"
    set name [string range $text {*}$net]
    lappend wires " wire flop_output_$count;"
    lappend assigns " assign #$flop_delay_ns $name = flop_output_$count;"
    set start [expr {[lindex $match 1] + 1}]
    incr count
}
if {$count != $pin_count} {
    stop "$count of $pin_count flop outputs could be read in the netlist"
}
set rest [string range $text $start end]
set end [string last endmodule $rest]
if {$end < 0} {
    stop "the written netlist has no endmodule"
}
set pieces [linsert $pieces 2 [join $wires \n]]
lappend pieces [string range $rest 0 [expr {$end - 1}]] [join $assigns \n] "\n" [string range $rest $end end]

set handle [open [file join $output_dir netlist.v] w]
puts $handle "`timescale 1ns/1ps"
puts -nonewline $handle [join $pieces ""]
close $handle
puts "Simulation netlist: $count flop outputs delayed by $flop_delay_ns ns"
