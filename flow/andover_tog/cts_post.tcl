# After the tree: port budgets on the tree, setup and hold repair in both modes

# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints of both modes are read again before repair.
set ::clock_tree_built 1
source [file join $::env(TOP_FLOW_DIR) modes.tcl]
source [file join $::env(TOP_FLOW_DIR) reports.tcl]
estimate_parasitics -placement
report_clock_arrivals "tree as built"
report_modes "tree as built"

repair_timing_helper -setup

# Every input port bit misses hold by about 55 ps behind the tree, which took
# 16,500 BUFx2 and did not close. The hold buffers HB1xp67 to HB4xp67, which
# the thin-cell bar takes out, are freed for this repair alone: setup repair
# took them for repeaters on long wires. Their count passes the default cap of
# 20% of the cells.
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 60
set_dont_use $hold_cells
source [file join $::env(TOP_FLOW_DIR) regions.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_modes "tree, repaired"
report_clock_arrivals "tree, repaired"
