# Timing of both modes and the clock's arrivals, for the logs of each stage

# The rising arrival at a clock pin, early and late, in the given scene
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# The partition's own latency from its clock pin to its registers, late edge,
# as its timing view gives it in the scene's library
proc partition_insertion {scene} {
  set corner [expr {[string match *fast $scene] ? "fast" : "slow"}]
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *tog_port* $file]} {
      set stream [open $file]
      set text [read $stream]
      close $stream
      if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> value]} {
        return $value
      }
    }
  }
  return 0.0
}

# Clock arrivals at the top's registers and at each partition's registers (its
# pin plus its own latency), early and late edges of the given scene
proc report_clock_arrivals {title} {
  puts "Clock arrivals, $title (ps, late edge)"
  foreach scene {slow fast} {
    set flops {}
    set gates {}
    set partitions {}
    foreach pin [all_registers -clock_pins] {
      set arrival [clock_arrival $pin $scene]
      if {![llength $arrival]} continue
      set cell [get_cells -of_objects $pin]
      set late [lindex $arrival 1]
      if {[get_property $cell ref_name] eq "tog_port"} {
        lappend partitions [list [get_full_name $cell] $late]
      } else {
        lappend flops $late
      }
    }
    set flops [lsort -real $flops]
    set count [llength $flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / $count}]
    set low [lindex $flops [expr {$count / 100}]]
    set high [lindex $flops [expr {$count - 1 - $count / 100}]]
    puts [format "  %s: %d flops from %.1f to %.1f (98%% from %.1f to %.1f), mean %.1f" $scene $count \
      [lindex $flops 0] [lindex $flops end] $low $high $mean]
    set insertion [partition_insertion $scene]
    foreach entry [lsort -index 0 $partitions] {
      lassign $entry name late
      puts [format "  %s: %s pin at %.1f, registers at %.1f, %+.1f from the flops' mean" $scene $name \
        $late [expr {$late + $insertion}] [expr {$late + $insertion - $mean}]]
    }
  }
}

# Worst slack and total negative slack of each scene, with the worst ends
proc report_modes {title} {
  puts "Timing, $title (ps)"
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    puts [format "  %-10s setup %8.1f  tns %10.1f  hold %7.1f  tns %9.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  report_checks -path_delay max -scene slow -group_path_count 12 -format end
  report_checks -path_delay max -scene slow -group_path_count 3 -fields {fanout cap slew} -digits 1
  foreach scene {fast shift_fast} {
    report_checks -path_delay min -scene $scene -group_path_count 6 -format end
  }
}
