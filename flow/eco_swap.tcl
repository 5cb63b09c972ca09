set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set report_dir [file join $build_dir reports]
source [file join $flow_dir report_timing.tcl]
source [file join $flow_dir clock_tree.tcl]

# MODE
# Threshold swaps keep every cell's outline and pins, so the routed wires
# stay as they are and the shift round's extraction holds for every session.
# The clock session moves the late port registers' clocks, the functional
# session mends functional setup and then the functional hold, and the shift
# session then mends shift hold, each in a session of its own.
set swap_mode clock
if {[info exists ::env(SWAP_MODE)] && $::env(SWAP_MODE) ne ""} {
    set swap_mode $::env(SWAP_MODE)
}
lassign [dict get {clock {eco_shift swap_clock} func {swap_clock swap} shift {swap swap_shift}} $swap_mode] \
    input_stage output_stage
set spef [file join $build_dir eco_shift.spef]
if {![file exists $spef] || [file mtime $spef] < [file mtime [file join $build_dir eco_shift.odb]]} {
    utl::error FLW 80 "$spef is missing or older than eco_shift.odb"
}
read_db [file join $build_dir $input_stage.odb]
foreach corner $flow_corners {
    read_spef -corner $corner $spef
}
if {$swap_mode ne "shift"} {
    read_flow_constraints
} else {
    read_sdc [file join $project_root constraints shift.sdc]
}
source [file join $platform_dir setRC.tcl]
set block [ord::get_db_block]

set swap_port_target 42.0                   ;# ps past the mean, at the slow and the fast corner
set swap_spread_target 50.0                 ;# ps over one interface's registers, at the slow corner
set swap_clock_depth 5                      ;# clock cells above a register that may be swapped
set swap_hold_margin 4.0                    ;# ps: sign-off needs 2, and its extraction reads up to 1.3 ps less
set swap_setup_guard 40.0                   ;# ps of setup slack each pin of a swapped register must keep
set swap_setup_margin 7.0                   ;# ps: sign-off needs 5, and its extraction reads up to 1.3 ps less
set swap_cell_setup_guard 20.0              ;# ps of setup slack a data cell slowed for hold must keep

proc threshold_variant {master direction} {
    set order {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $order $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set variant $stem[lindex $order $index]
    if {[[ord::get_db] findMaster $variant] eq "NULL"} {
        return ""
    }
    return $variant
}

# One cell one flavour faster (direction -1) or slower (+1).
proc swap_flavour {inst direction} {
    $inst swapMaster [[ord::get_db] findMaster [threshold_variant [[$inst getMaster] getName] $direction]]
}

# The paths, one an endpoint, under a slack margin: max for setup, min for hold.
proc paths_under {delay margin} {
    return [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
}

# PORT REGISTERS
# Sign-off holds every register on a port path within 5% of the period
# (46.85 ps) of the mean clock arrival over all registers at each corner.
# The memory port's registers behind their clock gates stand up to 64 ps
# past it (run eco-guard). The project's own port-register check also holds
# the registers of each interface within 60 ps of each other at the slow
# corner; the AXI4 registers spread 79.2 ps in run eco-guard and 60.1 ps
# after this stage's first version (run port-swap). Each register later
# than swap_port_target at the slow or the fast corner, or later than
# swap_spread_target past its interface's earliest register at the slow
# corner, gets one more cell of its clock path swapped to SLVT in each pass,
# nearest the register first: its clock gate, the leaf buffer, then the
# buffers above it. A swap moves a clock by a few picoseconds, so no
# register passes its interface's earliest one. The own check reads the
# derated late arrival, which spreads about a tenth wider than the mean
# arrival measured here (79.2 against 71.5 ps on run eco-guard), so the
# spread target of 50 ps stands for about 55 ps there.
proc port_lateness {registers} {
    set means [lindex [::clock_arrival::measure core_clk] 2]
    set lateness {}
    dict for {name inst} $registers {
        set pin [get_pins -of_objects $inst -filter "is_clock==1"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times core_clk slow]} {
            continue
        }
        foreach corner $::flow_corners {
            dict set lateness $name $corner [sta::time_sta_ui \
                [expr {[dict get $times core_clk $corner] - [dict get $means $corner]}]]
        }
    }
    return $lateness
}

# The interfaces whose registers the own check judges, on core_clk. The
# AXI4-Lite registers are on cfg_clk, which this stage does not change.
set swap_interfaces {
    tiler    {prim_valid prim_data[*] vtx_valid vtx_data[*] prim_ready vtx_ready}
    axi4     {m_axi_*}
    sideband {sb_*}
}

# Slow-corner lateness of one interface's registers
proc interface_lateness {lateness registers} {
    set values {}
    foreach name [dict keys $registers] {
        if {[dict exists $lateness $name]} {
            lappend values [dict get $lateness $name slow]
        }
    }
    return $values
}

proc interface_earliest {lateness interfaces} {
    set earliest {}
    dict for {label registers} $interfaces {
        dict set earliest $label [tcl::mathfunc::min {*}[interface_lateness $lateness $registers]]
    }
    return $earliest
}

proc report_spread {lateness interfaces label} {
    dict for {interface registers} $interfaces {
        set values [interface_lateness $lateness $registers]
        utl::report [format "Interface %s %s, slow: %d registers spread %.1f ps" $interface $label \
            [llength $values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

proc report_lateness {lateness label} {
    foreach corner $::flow_corners {
        set values {}
        dict for {name corners} $lateness {
            lappend values [dict get $corners $corner]
        }
        set over 0
        foreach value $values {
            if {abs($value) > $::port_skew_limit} {
                incr over
            }
        }
        utl::report [format "Port registers %s, %s: %d, %.1f to %.1f ps from the mean, %d beyond %.2f ps" $label $corner \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over $::port_skew_limit]
    }
}

# The first cell of a register's clock path, nearest first, that has a
# flavour in the given direction, or "".
proc clock_cell_to_swap {inst direction} {
    foreach cell [clock_path_cells $inst $::swap_clock_depth] {
        if {[threshold_variant [[$cell getMaster] getName] $direction] ne ""} {
            return $cell
        }
    }
    return ""
}

# The clock cells above a register, nearest first, up to the clock mux.
proc clock_path_cells {inst depth} {
    set cells {}
    set iterm [$inst findITerm CLK]
    while {[llength $cells] < $depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$cell findITerm CLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set iterm [$cell findITerm A]
        } else {
            break
        }
        lappend cells $cell
    }
    return $cells
}

if {$swap_mode ne "shift"} {
    set port_registers [core_port_registers $core_port_patterns]
    set port_skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
}
if {$swap_mode eq "clock"} {
    set interface_registers [dict create]
    dict for {label patterns} $swap_interfaces {
        dict set interface_registers $label [core_port_registers $patterns]
    }
    set lateness [port_lateness $port_registers]
    report_lateness $lateness before
    report_spread $lateness $interface_registers before

    # A port register more than swap_port_target before the mean at the slow
    # or the fast corner gets one cell of its clock path one flavour slower
    # in each pass, nearest the register first. This comes first, since the
    # interface spread below counts from each interface's earliest register.
    set early_swaps 0
    for {set pass 0} {$pass < $swap_clock_depth} {incr pass} {
        set cells [dict create]
        dict for {name corners} $lateness {
            if {min([dict get $corners slow], [dict get $corners fast]) >= -$swap_port_target} {
                continue
            }
            set cell [clock_cell_to_swap [sta::sta_to_db_inst [dict get $port_registers $name]] 1]
            if {$cell ne ""} {
                dict set cells [$cell getName] $cell
            }
        }
        if {[dict size $cells] == 0} {
            break
        }
        dict for {name cell} $cells {
            swap_flavour $cell 1
        }
        incr early_swaps [dict size $cells]
        set lateness [port_lateness $port_registers]
        report_lateness $lateness "early pass $pass, [dict size $cells] clock cells slower"
    }
    utl::report "Clock cells swapped to a slower threshold for early registers: $early_swaps"
    report_spread $lateness $interface_registers "after the early registers"

    set clock_swaps 0
    for {set pass 0} {$pass < $swap_clock_depth} {incr pass} {
        set earliest [interface_earliest $lateness $interface_registers]
        set late [dict create]
        dict for {label registers} $interface_registers {
            foreach name [dict keys $registers] {
                if {[dict exists $lateness $name] && [dict get $lateness $name slow] - [dict get $earliest $label] > $swap_spread_target} {
                    dict set late $name 1
                }
            }
        }
        set cells [dict create]
        dict for {name corners} $lateness {
            if {max([dict get $corners slow], [dict get $corners fast]) <= $swap_port_target && ![dict exists $late $name]} {
                continue
            }
            set cell [clock_cell_to_swap [sta::sta_to_db_inst [dict get $port_registers $name]] -1]
            if {$cell ne ""} {
                dict set cells [$cell getName] $cell
            }
        }
        if {[dict size $cells] == 0} {
            break
        }
        dict for {name cell} $cells {
            swap_flavour $cell -1
        }
        incr clock_swaps [dict size $cells]
        set lateness [port_lateness $port_registers]
        report_lateness $lateness "pass $pass, [dict size $cells] clock cells to SLVT"
        report_spread $lateness $interface_registers "pass $pass"
    }
    utl::report "Clock cells swapped to SLVT: $clock_swaps"
    save_stage $output_stage
    exit
}

# The cells that drive a path's pins, in path order, each with its output
# pin on the path: the launching register first where there is one, then the
# data path's cells. The points are read before any other timing query,
# which frees them.
proc path_cells {end} {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend cells [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin]
        }
    }
    return $cells
}

proc is_sequential {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]
}

# SETUP
# The reroute of the ECO rounds moves setup by a few picoseconds, and a
# threshold swap is the one setup repair that keeps every wire. Each
# functional path under swap_setup_margin, with scan_en free as in the flow's
# timing, gets every data path cell between its registers swapped to the next
# faster threshold, one step in each round. The registers keep theirs, since
# a faster launch costs hold on every path that leaves them. The hold repair
# below may then slow a launching register or a data cell, but only one that
# keeps swap_setup_guard or swap_cell_setup_guard of setup slack.
if {$swap_mode eq "func"} {
    set setup_swaps 0
    for {set round 0} {$round < 5} {incr round} {
        set ends [paths_under max $swap_setup_margin]
        if {[llength $ends] == 0} {
            break
        }
        set worst [get_property [lindex $ends 0] slack]
        set count [llength $ends]
        set cells [dict create]
        foreach end $ends {
            foreach cell [path_cells $end] {
                set inst [lindex $cell 0]
                set master [[$inst getMaster] getName]
                if {![is_sequential $master] && [threshold_variant $master -1] ne ""} {
                    dict set cells [$inst getName] $inst
                }
            }
        }
        utl::report [format "Setup round %d: %d paths under %.1f ps (worst %.2f ps), %d cells to a faster threshold" \
            $round $count $swap_setup_margin $worst [dict size $cells]]
        if {[dict size $cells] == 0} {
            break
        }
        dict for {name inst} $cells {
            swap_flavour $inst -1
        }
        incr setup_swaps [dict size $cells]
    }
    utl::report "Data path cells swapped to a faster threshold for setup: $setup_swaps"
    set left [paths_under max $swap_setup_margin]
    if {[llength $left] > 0} {
        utl::warn FLW 83 [format "%d setup paths stay under %.1f ps (worst %.2f ps) with no cell to swap" \
            [llength $left] $swap_setup_margin [get_property [lindex $left 0] slack]]
    }
}

# HOLD
# Each path under swap_hold_margin gets its launching register swapped to the
# next slower threshold. A path without one (from an input port, or whose
# register has too little setup slack) gets the data cell swapped that has
# the most setup slack at its output, if that is swap_cell_setup_guard or
# more. The functional session holds scan_en at 0, since
# shift paths are the shift session's; the scan inputs' own hold checks stay
# timed in both. The shift session sees
# only shift setup, so it leaves alone the registers that drive a net the
# functional ECO round listed as short of functional setup.
if {$swap_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
set guarded [dict create]
if {$swap_mode eq "shift"} {
    set guard_file [file join $build_dir eco_setup_guard.txt]
    if {![file exists $guard_file]} {
        utl::error FLW 81 "$guard_file is missing"
    }
    set handle [open $guard_file]
    foreach name [split [string trim [read $handle]] \n] {
        dict set guarded $name 1
    }
    close $handle
}

# A path's launching register, if a slower flavour of it keeps every one of
# its pins above swap_setup_guard of setup slack. A slower launch is the only
# repair on a scan path, where one register's output feeds the next one's
# scan input directly. The paths' start pins are taken out before any other
# timing query, which frees the paths that find_timing_paths returned and
# stopped the session when they were read afterwards.
proc hold_candidate {start guarded} {
    global swap_setup_guard
    if {$start eq ""} {
        return ""
    }
    set cell [get_cells -of_objects $start]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [threshold_variant $master 1] eq ""} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $guarded [$net getName]]} {
            return ""
        }
    }
    foreach cell_pin [get_pins -of_objects $cell] {
        set slack [get_property $cell_pin slack_max]
        if {$slack ne "" && $slack < $swap_setup_guard} {
            return ""
        }
    }
    return $inst
}

# The data cell of a path with the most setup slack at its output pin, if it
# keeps swap_cell_setup_guard and does not drive a guarded net.
proc hold_cell_candidate {cells guarded} {
    global swap_cell_setup_guard
    set best ""
    set best_slack ""
    foreach cell $cells {
        lassign $cell inst pin
        set master [[$inst getMaster] getName]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[is_sequential $master] || [threshold_variant $master 1] eq ""
                || $net eq "NULL" || [dict exists $guarded [$net getName]]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack >= $swap_cell_setup_guard
                && ($best eq "" || $slack > $best_slack)} {
            set best $inst
            set best_slack $slack
        }
    }
    return $best
}

set hold_swaps 0
set cell_swaps 0
set stuck 0
for {set round 0} {$round < 30} {incr round} {
    set ends [paths_under min $swap_hold_margin]
    if {[llength $ends] == 0} {
        break
    }
    set worst [get_property [lindex $ends 0] slack]
    set starts {}
    foreach end $ends {
        set start [get_property $end startpoint]
        lappend starts [list [expr {[get_property $start is_port] ? "" : $start}] [path_cells $end]]
    }
    set cells [dict create]
    set data_cells [dict create]
    set stuck 0
    foreach entry $starts {
        lassign $entry start path
        set inst [hold_candidate $start $guarded]
        if {$inst ne ""} {
            dict set cells [$inst getName] $inst
            continue
        }
        set inst [hold_cell_candidate $path $guarded]
        if {$inst ne ""} {
            dict set data_cells [$inst getName] $inst
        } else {
            incr stuck
        }
    }
    utl::report [format "Hold round %d: %d paths under %.1f ps (worst %.2f ps), %d registers and %d data cells to swap, %d paths without one" \
        $round [llength $starts] $swap_hold_margin $worst [dict size $cells] [dict size $data_cells] $stuck]
    if {[dict size $cells] + [dict size $data_cells] == 0} {
        break
    }
    foreach swaps [list $cells $data_cells] {
        dict for {name inst} $swaps {
            swap_flavour $inst 1
        }
    }
    incr hold_swaps [dict size $cells]
    incr cell_swaps [dict size $data_cells]
}
utl::report "Registers swapped to a slower threshold for hold: $hold_swaps"
utl::report "Data path cells swapped to a slower threshold for hold: $cell_swaps"
set left [paths_under min $swap_hold_margin]
if {[llength $left] > 0} {
    utl::warn FLW 82 [format "%d hold paths stay under %.1f ps (worst %.2f ps) with no register or cell to swap" \
        [llength $left] $swap_hold_margin [get_property [lindex $left 0] slack]]
}
if {$swap_mode eq "func"} {
    set left [paths_under max $swap_setup_margin]
    if {[llength $left] > 0} {
        utl::warn FLW 84 [format "%d setup paths under %.1f ps after the hold repair (worst %.2f ps)" \
            [llength $left] $swap_setup_margin [get_property [lindex $left 0] slack]]
    }
    report_lateness [port_lateness $port_registers] after
}

save_stage $output_stage
report_stage_timing $output_stage
