# Timing of both modes and the clock's arrivals, for the logs of each stage

# The rising arrival at a clock pin, early and late, in the given scene
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Names of the macros' masters
proc block_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend names [[$inst getMaster] getName]
    }
  }
  lsort -unique $names
}

# Mean late arrival at the registers, macros left out
proc flop_clock_mean {scene} {
  set masters [block_masters]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $masters} continue
    set arrival [clock_arrival $pin $scene]
    if {[llength $arrival]} {
      set sum [expr {$sum + [lindex $arrival 1]}]
      incr count
    }
  }
  expr {$sum / $count}
}

proc report_clock_arrivals {title} {
  set block_masters [block_masters]
  puts "Clock arrivals, $title (ps, late edge)"
  foreach scene {slow fast} {
    set flops {}
    set srams {}
    foreach pin [all_registers -clock_pins] {
      set arrival [clock_arrival $pin $scene]
      if {![llength $arrival]} continue
      set late [lindex $arrival 1]
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] in $block_masters} {
        lappend srams [list [get_full_name $cell] $late]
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
    foreach sram [lsort -index 0 $srams] {
      lassign $sram name late
      puts [format "  %s: %s at %.1f, %+.1f from the flops' mean" $scene $name $late [expr {$late - $mean}]]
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
  report_checks -path_delay max -scene slow -group_path_count 8 -format end
  foreach scene {fast shift_fast} {
    report_checks -path_delay min -scene $scene -group_path_count 4 -format end
  }
}
