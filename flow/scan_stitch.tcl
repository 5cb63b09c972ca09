set block [ord::get_db_block]
set chain_count 16

# CLOCK DOMAIN OF EACH FLOP
# Follow the clock pin back through clock gates and buffers to one of the two
# clock muxes.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[string match "u_cfg_clock_mux*" $name]} {
            return cfg
        }
        if {[string match "u_core_clock_mux*" $name]} {
            return core
        }
        set next ""
        foreach candidate {CLK A} {
            set input [$inst findITerm $candidate]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set flops [dict create core {} cfg {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain eq ""} {
        utl::error FLW 20 "[$inst getName]: its clock reaches neither clock mux"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
}

# CHAINS
# The configuration registers run on their own tree and get chains of their
# own, so no chain crosses between the trees and no lockup latch is needed.
# Each domain gets chains in proportion to its flops, at least one. A
# domain's flops are cut into vertical bands of equal count, one chain a band,
# and each chain runs south to north. SDFH has QN only, so a chain inverts at
# every flop.
set core_count [llength [dict get $flops core]]
set cfg_count [llength [dict get $flops cfg]]
set cfg_chains [expr {max(1, round($chain_count * $cfg_count / double($core_count + $cfg_count)))}]
set chains {}
foreach {domain count} [list core [expr {$chain_count - $cfg_chains}] cfg $cfg_chains] {
    set sorted [lsort -integer -index 0 [dict get $flops $domain]]
    set total [llength $sorted]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        lappend chains [lmap flop [lsort -integer -index 1 [lrange $sorted $first $last]] {lindex $flop 2}]
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 21 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net [$flop findITerm QN]]
    }

    # The RTL ties scan_out low. The port moves to the last flop's output and
    # the tie cell goes if nothing else uses it.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [$tied getITermCount] <= 1} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
    }
    incr index
}

utl::report "Scan stitching: [llength $chains] chains, $core_count core and $cfg_count configuration flops"
