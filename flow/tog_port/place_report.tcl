# Setup repair of both modes after detailed placement, with ideal clocks

# Repair here gives the tree and the later repairs a placement that is already
# near the period. Hold waits for the tree.
set ::clock_tree_built 0
source [file join [file dirname [file normalize [info script]]] modes.tcl]
source [file join [file dirname [file normalize [info script]]] reports.tcl]
estimate_parasitics -placement
report_modes "placement, ideal clocks"

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_modes "placement, repaired, ideal clocks"
