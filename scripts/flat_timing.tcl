# Flat timing of the top with each partition's routed netlist and extracted wires in place

set partitions $::env(FLAT_PARTITIONS)
set report_file $::env(FLAT_REPORT)

# one corner a session, as sign-off times them
set corner $::env(FLAT_CORNER)
set library_files [dict get [dict create slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES)] $corner]
set libraries [concat $library_files $::env(FLAT_MACRO_LIBS)]
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design andover_tog

# the timer's settings for a flat netlist, kept with the tools
source $::env(FLAT_TIMER_TCL)

# The functional mode first, with the clocks propagated through both trees.
# Every scene reads the wires for itself, or a fast scene keeps the slow ones.
proc read_wires {scenes} {
  foreach scene $scenes {
    read_spef -corner $scene $::env(FLAT_TOP_SPEF)
    foreach instance $::env(FLAT_PARTITIONS) {
      read_spef -corner $scene -path $instance $::env(FLAT_PARTITION_SPEF)
    }
  }
}

# The top's own ports count from the mean clock arrival at the top's own
# registers, as the top's sign-off and its timing models count them, leaving
# the partitions out. Read flat, the SDC's helper would take the partitions'
# registers in as well, whose mean the fast corner puts 15 ps earlier. So each
# SDC is read with the reference taken from the top's registers alone, by the
# helper's own latencies, and both means are reported.
proc in_partition {name} {
  foreach instance $::env(FLAT_PARTITIONS) {
    if {[string match "$instance/*" $name]} {
      return 1
    }
  }
  return 0
}

# {corner mean} over the top's own registers and over all, and the top's own
# register clock pins with their latency at each corner. The helper gives the
# latencies as {corner {pin time}} in the layout tool's timer, in the session's unit, and as
# {pin {corner seconds}} in OpenSTA.
proc top_means {clock} {
  set latencies {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        dict set latencies [sta::get_full_name $pin] $corner $time
      }
    }
  } else {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set latencies [sta::get_full_name $pin] $corner [sta::time_sta_ui $time]
      }
    }
  }
  if {![dict size $latencies]} {
    error "flat_timing.tcl: $clock has no propagated latency"
  }
  set own {}
  set own_sums {}
  set all_sums {}
  dict for {pin_name corners} $latencies {
    dict for {corner time} $corners {
      dict lappend all_sums $corner $time
    }
    if {[in_partition $pin_name]} continue
    dict set own $pin_name $corners
    dict for {corner time} $corners {
      dict lappend own_sums $corner $time
    }
  }
  set own_means [dict map {corner values} $own_sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set all_means [dict map {corner values} $all_sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  return [list $clock $own_means $all_means $own [dict size $latencies]]
}

proc top_reference {clock} {
  lassign [top_means $clock] name own_means means own
  set ranked {}
  dict for {pin_name corners} $own {
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off $pin_name]
  }
  set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  lappend ::flat_references [list $::reading_mode $clock $reference]
  return [list -clock $clock -reference_pin [get_pins $reference]]
}

# the means and each reference's own arrival, once the wires are read
proc report_references {} {
  foreach entry $::flat_references {
    lassign $entry mode clock reference
    set_mode $mode
    lassign [top_means $clock] name own_means means own count
    set corners [dict get $own $reference]
    dict for {corner mean} $own_means {
      say [format "  %-6s %-8s %-11s mean clock arrival %6.1f at the top's %d registers, %6.1f at all %d; reference at %6.1f" \
        $mode $clock $corner $mean [dict size $own] [dict get $means $corner] $count [dict get $corners $corner]]
    }
    say "  $mode $clock reference $reference"
  }
  set_mode func
}

proc read_level_sdc {mode file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub -all {\[at_mean_arrival (\w+)\]} $text {[top_reference \1]} text]} {
    error "flat_timing.tcl: $file takes no reference from at_mean_arrival"
  }
  set flat_file [file join [file dirname $::env(FLAT_REPORT)] flat_${::corner}_[file tail $file]]
  set channel [open $flat_file w]
  puts -nonewline $channel $text
  close $channel
  set ::reading_mode $mode
  read_sdc -mode $mode $flat_file
}

# The wires go in before the constraints, or the reference is picked from
# latencies without them (6.6 ps off the mean at the fast corner).
set ::flat_references {}
set ::clock_tree_built 1
read_wires [list $corner]
read_level_sdc func $::env(FLAT_FUNC_SDC)
set_mode func
set_propagated_clock [all_clocks]

set out [open $report_file w]
proc say {text} {
  global out
  puts $text
  puts $out $text
}

# Each partition port's timing in its context, against the mean clock arrival at
# that partition's registers, for the budget report. This runs before the shift
# mode is read, because a pin's arrival and required time are the worst of every
# scene.
set ports [open $::env(FLAT_PORTS) w]
puts $ports "instance,port,direction,arrival_max,required_max,arrival_min,mean_clock_max,mean_clock_min,period"
set period [get_property [get_clocks clk] period]
foreach instance $partitions {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {![string match "$instance/*" [get_full_name $pin]]} continue
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} {
    error "flat_timing.tcl: no registers in $instance"
  }
  set mean_late [expr {$late / $count}]
  set mean_early [expr {$early / $count}]
  say [format "  %-8s %6d registers, mean clock arrival %.1f (late) %.1f (early) at %s" $instance $count $mean_late $mean_early $corner]
  foreach pin [get_pins $instance/*] {
    set name [string range [get_full_name $pin] [string length $instance/] end]
    if {[get_property $pin direction] eq "input"} {
      set direction in
    } else {
      set direction out
    }
    set values {}
    foreach property {arrival_max required_max arrival_min} {
      if {[catch {get_property $pin $property} value] || $value eq ""} {
        set value nan
      }
      lappend values $value
    }
    puts $ports [join [list $instance $name $direction {*}$values $mean_late $mean_early $period] ,]
  }
}
close $ports

# then scan shift, timed as at sign-off in scenes of its own. An empty SDC
# makes the mode, so that its scenes and wires can come before its constraints.
set empty [file join [file dirname $::env(FLAT_REPORT)] empty_$corner.sdc]
set channel [open $empty w]
puts $channel "# mode shift, before its scenes and wires"
close $channel
read_sdc -mode shift $empty
define_scene shift_$corner -mode shift -liberty $libraries
read_wires [list shift_$corner]
read_level_sdc shift $::env(FLAT_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

say "Port references of the top (ps)"
report_references
say "Flat timing, both levels with extracted wires, $corner corner (ps)"
foreach scene [list $corner shift_$corner] {
  say [format "  %-10s setup %8.1f  tns %10.1f  hold %7.1f  tns %9.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

report_checks -path_delay max -scene $corner -group_path_count 10 -format end > $report_file.paths
report_checks -path_delay min -scene $corner -group_path_count 10 -format end >> $report_file.paths
report_checks -path_delay max -scene $corner -group_path_count 2 -digits 1 >> $report_file.paths
report_checks -path_delay min -scene $corner -group_path_count 2 -digits 1 >> $report_file.paths

# scan shift's hold
set_mode shift
report_checks -path_delay min -scene shift_$corner -group_path_count 10 -format end >> $report_file.paths
report_checks -path_delay min -scene shift_$corner -group_path_count 2 -digits 1 >> $report_file.paths
set_mode func
close $out
