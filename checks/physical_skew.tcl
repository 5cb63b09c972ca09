set check_name SKEW
source [file join [file dirname [info script]] physical_setup.tcl]
read_libraries SS
read_db [final_database]
set block [ord::get_db_block]

# Registers of one interface may differ in clock arrival by at most the 60 ps
# that the bank read cycle allows between macros and registers. On the tiler
# ports, which leave about 280 ps inside at the slow corner, that keeps over
# 100 ps beside the pin-to-register path of about 90 ps.
set spread_limit_ps 60.0

require_clock_tree
read_functional_constraints
load_parasitics

# PORT REGISTERS
# interface, inputs, outputs
set interfaces {
    {tiler      {prim_valid prim_data[*] vtx_valid vtx_data[*]}  {prim_ready vtx_ready}}
    {axi4       {m_axi_*}                                        {m_axi_*}}
    {axi4-lite  {s_axil_*}                                       {s_axil_*}}
    {sideband   {sb_preempt}                                     {sb_busy sb_done sb_error sb_irq}}
}

proc clock_pin {inst} {
    set pins [get_pins -quiet -of_objects $inst -filter "is_clock"]
    if {[llength $pins] != 1} {
        stop "[get_full_name $inst] has [llength $pins] clock pins"
    }
    return [lindex $pins 0]
}

set report [open [file join $report_dir skew.txt] w]
puts $report [format "%-10s %9s %9s %9s %9s  %s" interface registers earliest latest spread "latest register"]
foreach interface $interfaces {
    lassign $interface label input_patterns output_patterns
    set inputs [get_ports -quiet -filter "direction == input" $input_patterns]
    set outputs [get_ports -quiet -filter "direction == output" $output_patterns]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        stop "the $label interface has [llength $inputs] inputs and [llength $outputs] outputs"
    }

    # Registers that capture the inputs and launch the outputs. Clock gates
    # that take an input are listed apart, since they sit higher in the tree
    # than their registers by design.
    set registers [dict create]
    set gates [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $inst ref_name]]} {
            dict set gates [get_full_name $inst] $inst
        } else {
            dict set registers [get_full_name $inst] $inst
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        dict set registers [get_full_name $inst] $inst
    }
    if {[dict size $registers] == 0} {
        stop "no register captures or launches the $label interface"
    }

    set earliest ""
    set latest ""
    dict for {name inst} $registers {
        set arrival [get_property [clock_pin $inst] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            stop "no clock arrival at $name"
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts $report [format "%-10s %9d %9.1f %9.1f %9.1f  %s" $label [dict size $registers] \
        [lindex $earliest 0] [lindex $latest 0] $spread [lindex $latest 1]]
    if {[dict size $gates] > 0} {
        set arrivals [lsort -real [lmap inst [dict values $gates] {get_property [clock_pin $inst] arrival_max_rise}]]
        puts $report [format "%-10s %9s %9.1f %9.1f %9s  %d clock gates, not judged" "" "" \
            [lindex $arrivals 0] [lindex $arrivals end] "" [llength $arrivals]]
    }
    if {$spread > $spread_limit_ps} {
        fail [format "%s: clock arrival spreads %.1f ps over %d registers, from %s to %s, at most %.0f ps" \
            $label $spread [dict size $registers] [lindex $earliest 1] [lindex $latest 1] $spread_limit_ps]
    } else {
        pass [format "%s: clock arrival spreads %.1f ps over %d registers" $label $spread [dict size $registers]]
    }
}
close $report
puts [exec cat [file join $report_dir skew.txt]]

verdict
