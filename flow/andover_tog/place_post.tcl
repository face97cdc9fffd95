# Setup repair of both modes after detailed placement, with ideal clocks

# With ideal clocks a partition's clock pin stands its own insertion delay ahead
# of its registers, as the tree will place it, so the station-to-partition hops
# are timed here as they will be behind the tree. Hold waits for the tree.
set ::clock_tree_built 0
source [file join $::env(TOP_FLOW_DIR) modes.tcl]
source [file join $::env(TOP_FLOW_DIR) reports.tcl]
estimate_parasitics -placement
report_modes "placement, ideal clocks"

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
source [file join $::env(TOP_FLOW_DIR) regions.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_modes "placement, repaired, ideal clocks"
