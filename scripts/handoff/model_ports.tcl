# A timing model alone in a pass-through wrapper, timed at the ports that the layout was

read_liberty $::env(HANDOFF_MODEL)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_WRAPPER_TOP)

# The model is read as a context would use it, under the written SDC's clocks,
# propagated, with its uncertainty, loads, mode and derates. The derates reach
# only the model's delay arcs, since its checks carry the level's own already.
# The port delays refer to registers inside the layout and are left out, and
# so are the driving cells, which the model was written without.
set kept {create_clock set_clock_uncertainty set_propagated_clock set_load set_case_analysis set_timing_derate}
set file [open $::env(HANDOFF_SDC)]
set command ""
foreach line [split [read $file] \n] {
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1] " "
    continue
  }
  append command $line
  if {[regexp {^\s*(\S+)} $command -> word] && $word in $kept} {
    eval $command
  }
  set command ""
}
close $file
if {[llength [all_clocks]] == 0} {
  error "model_ports.tcl: $::env(HANDOFF_SDC) gave no clock"
}

# every measured port at the edge of its clock
set file [open $::env(HANDOFF_LAYOUT_PORTS)]
gets $file
set names {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] name direction clock
  if {$name in $names} {
    continue
  }
  lappend names $name
  if {$direction eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
  } else {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
}
close $file

source [file join [file dirname [info script]] port_timing.tcl]
write_port_timing $names $::env(HANDOFF_PORT_TIMING)
