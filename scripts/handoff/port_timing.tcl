# Setup and hold of input ports and the arrival at output ports, for the model check

# Times in ps from the clock's edge at its source. An input's setup is the latest
# arrival that its paths allow and its hold the earliest; an output has the latest
# and earliest arrival of its data.
proc port_times {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -sort_by_slack -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -sort_by_slack -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "port_timing.tcl: no $side path through [get_full_name $port]"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set slack [get_property $path slack]
  if {[get_property $port direction] eq "input"} {
    set clock [get_name [get_property $path startpoint_clock]]
    set arrival [get_property [lindex $points 0] arrival]
    set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  } else {
    set clock [get_name [get_property $path endpoint_clock]]
    set time [get_property [lindex $points end] arrival]
  }
  return [list $clock $time]
}

proc write_port_timing {names file} {
  set out [open $file w]
  puts $out "port,direction,clock,check,ps"
  foreach name $names {
    set port [get_ports $name]
    if {[llength $port] != 1} {
      error "port_timing.tcl: no port $name"
    }
    set direction [get_property $port direction]
    foreach side {max min} {
      lassign [port_times $port $side] clock time
      if {$direction eq "input"} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
      } else {
        set check [expr {$side eq "max" ? "latest" : "earliest"}]
      }
      puts $out [join [list $name $direction $clock $check [format %.2f $time]] ,]
    }
  }
  close $out
}
