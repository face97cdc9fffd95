# Timing of both modes and the clock's arrivals on the extracted routes

# The SDC's output loads are timed right only once the parasitics are read again.
source [file join $::env(TOP_FLOW_DIR) modes.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef
source [file join $::env(TOP_FLOW_DIR) reports.tcl]
report_modes "detailed route, extracted"
report_clock_arrivals "detailed route, extracted"
