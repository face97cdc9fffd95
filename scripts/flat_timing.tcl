# Flat timing of the top with each partition's routed netlist and extracted wires in place

set partitions $::env(FLAT_PARTITIONS)
set report_file $::env(FLAT_REPORT)

# libraries of both corners, the partition's SRAMs included
set libraries [dict create \
  slow [concat $::env(WC_NLDM_LIB_FILES) $::env(FLAT_MACRO_LIBS)] \
  fast [concat $::env(BC_NLDM_LIB_FILES) $::env(FLAT_MACRO_LIBS)]]
define_corners slow fast
dict for {corner files} $libraries {
  foreach library $files {
    read_liberty -corner $corner $library
  }
}

read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design andover_tog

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
set ::clock_tree_built 1
read_sdc -mode func $::env(FLAT_FUNC_SDC)
set_mode func
set_propagated_clock [all_clocks]
read_wires {slow fast}

set out [open $report_file w]
proc say {text} {
  global out
  puts $text
  puts $out $text
}

# Each partition port's timing in its context, against the mean clock arrival at
# that partition's registers, for the budget report. This runs before the shift
# mode is read, because a pin's arrival and required time are the worst of every
# scene: the slow corner for max, the fast one for min.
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
  say [format "  %-8s %6d registers, mean clock arrival %.1f (slow) %.1f (fast)" $instance $count $mean_late $mean_early]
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

# then scan shift, timed as at sign-off in scenes of its own
read_sdc -mode shift $::env(FLAT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [dict get $libraries slow]
define_scene shift_fast -mode shift -liberty [dict get $libraries fast]
set_mode shift
set_propagated_clock [all_clocks]
read_wires {shift_slow shift_fast}
set_mode func

say "Flat timing, both levels with extracted wires (ps)"
foreach scene {slow fast shift_slow shift_fast} {
  say [format "  %-10s setup %8.1f  tns %10.1f  hold %7.1f  tns %9.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

report_checks -path_delay max -scene slow -group_path_count 10 -format end > $report_file.paths
report_checks -path_delay min -scene fast -group_path_count 10 -format end >> $report_file.paths
report_checks -path_delay max -scene slow -group_path_count 2 -digits 1 >> $report_file.paths
report_checks -path_delay min -scene fast -group_path_count 2 -digits 1 >> $report_file.paths

# scan shift's hold, which the fast corner binds
set_mode shift
report_checks -path_delay min -scene shift_fast -group_path_count 10 -format end >> $report_file.paths
report_checks -path_delay min -scene shift_fast -group_path_count 2 -digits 1 >> $report_file.paths
set_mode func
close $out
