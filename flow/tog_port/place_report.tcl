# Timing of both modes after detailed placement, with ideal clocks

set ::clock_tree_built 0
source [file join [file dirname [file normalize [info script]]] modes.tcl]
source [file join [file dirname [file normalize [info script]]] reports.tcl]
estimate_parasitics -placement
report_modes "placement, ideal clocks"
