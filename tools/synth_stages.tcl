# synth.tcl with the inner stages written to SYNTH_STAGES, which guide eqcheck
rename synthesize synthesize_as_written
proc synthesize {args} {
  synthesize_as_written {*}$args -stages $::env(SYNTH_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
