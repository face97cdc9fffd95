# Setup and hold repair on the global routes, route use at the cuts, timing of both modes

# The flow's own repair after global routing also buffers every net into the
# partitions against crosstalk, which no limit asks for: that took 11,000
# buffers and left the spine too full to route. It is skipped, and timing alone
# is repaired here, with the nets that the repair touches routed again.
source [file join $::env(TOP_FLOW_DIR) reports.tcl]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_modes "global route, before repair"

# Hold is repaired once, after the tree. On global routes the fast corner read
# hold on the north-edge inputs 60 ps worse than after the tree, and the repair
# of it left 75 ps more than the extracted routes needed, which cost those paths
# their setup at the slow corner.
global_route -start_incremental

# Nets that the global routes take round the crowded corners of the spine and
# strip come out up to twice their placed length, and their far ends broke the
# 320 ps slew limit after detailed routing, where buffering them again failed to
# route. They are buffered here on the global routes, 10% under the limit, with
# the router's crosstalk cures off as in its routed repair.
if {[info exists ::env(GRT_REPAIR_TCL)]} {
  source $::env(GRT_REPAIR_TCL)
}
repair_design -slew_margin 10
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
source [file join $::env(TOP_FLOW_DIR) cuts.tcl]
report_modes "global route"
report_clock_arrivals "global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
