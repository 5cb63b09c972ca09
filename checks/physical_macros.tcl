set check_name MACROS
source [file join [file dirname [info script]] physical_setup.tcl]
read_db [final_database]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros [macros_of $block]

# Macros sit on a 2.16 um grid in y and move east off the M5 strap pairs by up
# to two clearance steps in x, so a channel may come out this much under its
# setting.
set placement_step 1.08

# COUNT AND ORIENTATION
set found [dict create]
foreach macro $macros {
    dict incr found [[$macro getMaster] getName]
}
dict for {master count} $macro_counts {
    set actual [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$actual != $count} {
        fail "$actual instances of $master, $count expected"
    }
}
if {[llength $macros] != 14} {
    fail "[llength $macros] macros, 14 expected"
}

foreach macro $macros {
    set name [plain_name $macro]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
        fail "$name is [$macro getOrient], only R0 and MY keep the pin edge west or east"
    }
    if {![$macro isFixed]} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[plain_name [lindex $macros $i]] overlaps [plain_name [lindex $macros $j]]"
        }
    }
}
pass "[llength $macros] macros checked for count, orientation, fixing, core and overlap"

# HALOS
# No row and no standard cell reaches within the halo of a macro.
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [plain_name $macro] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside_keepout {box} {
    foreach keepout $::keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return $name
        }
    }
    return ""
}

set row_intruders 0
foreach row [$block getRows] {
    set macro [inside_keepout [$row getBBox]]
    if {$macro ne "" && [incr row_intruders] <= 5} {
        fail "row [$row getName] runs within $macro_halo um of $macro"
    }
}
set cell_intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set macro [inside_keepout [$inst getBBox]]
    if {$macro ne "" && [incr cell_intruders] <= 5} {
        fail "[plain_name $inst] lies within $macro_halo um of $macro"
    }
}
if {$row_intruders + $cell_intruders > 10} {
    fail "[expr {$row_intruders + $cell_intruders - 10}] more rows or cells in halos"
}
if {$row_intruders + $cell_intruders == 0} {
    pass "no row and no standard cell within $macro_halo um of a macro"
}

# CHANNELS
# The pin edges of a pair face the channel between them (MY on the west, R0
# on the east), and the combining macro faces its own channel on the west.
proc find_macro {pattern} {
    set matches {}
    foreach macro $::macros {
        if {[string match $pattern [plain_name $macro]]} {
            lappend matches $macro
        }
    }
    if {[llength $matches] != 1} {
        fail "$pattern matches [llength $matches] macros, not one"
        return ""
    }
    return [lindex $matches 0]
}

proc check_orient {macro orient} {
    if {[$macro getOrient] ne $orient} {
        fail "[plain_name $macro] is [$macro getOrient], $orient faces its pins to the channel"
    }
}

proc check_width {label width setting} {
    set line [format "%-34s %7.2f %7.2f" $label $width $setting]
    lappend ::channel_lines $line
    if {$width < $setting - $::placement_step} {
        fail [format "%s is %.2f um, set to %.1f um" $label $width $setting]
    }
}

proc pair_channel {label west east setting} {
    if {$west eq "" || $east eq ""} {
        return
    }
    check_orient $west MY
    check_orient $east R0
    check_width $label [microns [ord::get_db_block] [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]] $setting
}

set channel_lines {}
for {set bank 0} {$bank < 4} {incr bank} {
    set low [find_macro "gen_bank?$bank?.u_bank/*pointer?0?*u_macro"]
    set high [find_macro "gen_bank?$bank?.u_bank/*pointer?1?*u_macro"]
    set line [find_macro "gen_bank?$bank?.u_bank/*u_line_sram*u_macro"]
    pair_channel "bank $bank pointer channel" $low $high $pointer_channel
    if {$line eq "" || $low eq "" || $high eq ""} {
        continue
    }
    check_orient $line R0
    set line_box [$line getBBox]
    set pointer_top [expr {max([[$low getBBox] yMax], [[$high getBBox] yMax])}]
    check_width "bank $bank pointer pair to line macro" [microns $block [expr {[$line_box yMin] - $pointer_top}]] $line_gap

    # The combining channel runs west to the next macro beside it, or to the core edge.
    set west_edge [$core xMin]
    foreach macro $macros {
        set box [$macro getBBox]
        if {$macro ne $line && [$box xMax] <= [$line_box xMin] && [$box yMin] < [$line_box yMax] && [$box yMax] > [$line_box yMin]} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        }
    }
    check_width "bank $bank line macro west channel" [microns $block [expr {[$line_box xMin] - $west_edge}]] $line_channel
}
pair_channel "builder channel" [find_macro "u_builder*u_block_sram?0?*u_macro"] \
    [find_macro "u_builder*u_block_sram?1?*u_macro"] $builder_channel

set report [open [file join $report_dir channels.txt] w]
puts $report [format "%-34s %7s %7s" channel um setting]
puts $report [join $channel_lines "\n"]
close $report
puts [exec cat [file join $report_dir channels.txt]]

verdict
