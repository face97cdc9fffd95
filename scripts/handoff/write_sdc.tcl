# One mode's constraints of a routed level, written with every value resolved

source [file join [file dirname [info script]] load_timing.tcl]
write_sdc -digits 4 $::env(HANDOFF_SDC)

# The written file must stand alone, without the helper that the level's SDC sources.
set file [open $::env(HANDOFF_SDC)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {^\s*source\M|at_mean_arrival|mean_clock_arrival|::env|\$::} $line]} {
    error "write_sdc.tcl: $::env(HANDOFF_SDC) still needs the session: $line"
  }
}
puts "[llength $lines] lines in $::env(HANDOFF_SDC)"

# timing under the level's own SDC, which the written one must give again
source [file join [file dirname [info script]] slack_summary.tcl]
write_slack_summary $::env(HANDOFF_SDC_TIMING)
