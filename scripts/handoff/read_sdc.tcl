# A written SDC read back on its level, for the timing that it must give again

source [file join [file dirname [info script]] load_timing.tcl]
source [file join [file dirname [info script]] slack_summary.tcl]
write_slack_summary $::env(HANDOFF_SDC_TIMING)
