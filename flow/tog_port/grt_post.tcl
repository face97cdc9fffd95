# Slews of the test nets, and timing on the global routes

# scan_en and test_mode are held constant in both modes, so the timer gives their
# trees no slew and the stage's repairs pass them by, where sign-off still counts
# those slews (447 ps on one scan_en net, against 320). Their case analysis is
# lifted for one repair of slews and loads, then set again as the SDCs of the
# two modes have it.
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental
foreach {mode value} {shift 1 func 0} {
  set_mode $mode
  set_case_analysis $value [get_ports {scan_en test_mode}]
}
estimate_parasitics -global_routing

source [file join [file dirname [file normalize [info script]]] reports.tcl]
report_modes "global route"
report_clock_arrivals "global route"
