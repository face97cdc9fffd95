# Timing model of a routed level at one corner, and with the slow corner its abstract
# and the port timing that the model is checked against

# One corner a session, as for the partition's views. The constraints come
# without their driving cells, which the model would otherwise add to every arc.
source [file join [file dirname [info script]] load_timing.tcl]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(HANDOFF_MODEL)

# Ports whose paths run into or out of a macro (the partitions), so that their
# arcs rest on its view
proc on_macro {pins} {
  set found {}
  foreach pin $pins {
    if {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] is_macro]} {
      lappend found $pin
    }
  }
  return $found
}
proc ports_of {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}
set inward [on_macro [get_fanout -from [all_inputs -no_clocks] -endpoints_only]]
set outward [on_macro [get_fanin -to [all_outputs]]]
set through {}
if {$inward ne {}} {
  lappend through {*}[ports_of [get_fanin -to $inward -startpoints_only]]
}
if {$outward ne {}} {
  lappend through {*}[ports_of [get_fanout -from $outward -endpoints_only]]
}
set out [open $::env(HANDOFF_PARTITION_PORTS) w]
puts $out [join [lsort -unique $through] \n]
close $out
puts "[llength [lsort -unique $through]] ports with paths through a macro"

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

if {[info exists ::env(HANDOFF_PORT_TIMING)]} {
  source [file join [file dirname [info script]] port_timing.tcl]
  write_port_timing $::env(HANDOFF_PORTS) $::env(HANDOFF_PORT_TIMING)
}
