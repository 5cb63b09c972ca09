# MODE
set_case_analysis 0 [get_ports test_mode]   ;# functional clocks through the clock muxes
set_case_analysis 0 [get_ports scan_en]     ;# shift off, clock gates functional
set_case_analysis 0 [get_ports mbist_mode]  ;# memory BIST refused

source [file join [file dirname [info script]] functional.tcl]
