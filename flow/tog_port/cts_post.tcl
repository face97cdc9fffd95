# After the tree: SRAM clocks on the register tree, then setup and hold repair in both modes

set block [ord::get_db_block]
set leaves_of {}
set here [file dirname [file normalize [info script]]]

proc is_register {master} {
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Leaf buffers of the tree below a net, through buffers alone, so that no SRAM
# takes its clock from behind a clock gate. A leaf drives register clock pins.
# One that drives only clock gates stands higher in the tree, since the gates are
# clocked ahead of their registers.
proc tree_leaves {block root_name} {
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$load getMTerm] getName] eq "CLK" && [is_register [$inst getMaster]]} {
        set drives_sinks 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_sinks && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# Each SRAM clock pin gets a chain of its own, of twins of the leaf buffer nearest
# the pin: one buffer beside the pin, which drives only its 25 fF, and repeaters
# every 40 um or less on the way from that leaf, whose input net feeds the chain.
# The macro columns stand 60 um and more from the logic, and an unbuffered clock
# wire of that length would add a delay that does not scale with the corner as
# the tree's cells do.
set repeat [ord::microns_to_dbu 40.0]
set sram_feeds {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [tree_leaves $block $root_name]
  }
  lassign [$iterm getAvgXY] - pin_x pin_y
  set nearest ""
  set nearest_distance ""
  foreach leaf [dict get $leaves_of $root_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set index [llength $sram_feeds]
  set master [$nearest getMaster]
  lassign [$nearest getLocation] leaf_x leaf_y
  set end_x [expr {$pin_x - [$master getWidth] - [ord::microns_to_dbu 0.5]}]
  set end_y [expr {$pin_y - [$master getHeight] / 2}]
  set stages [expr {max(1, int(ceil(double($nearest_distance) / $repeat)))}]
  set net [[input_iterm $nearest] getNet]
  set first ""
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_${index}_$stage"]
    $buffer setLocation [expr {round($leaf_x + $share * ($end_x - $leaf_x))}] \
      [expr {round($leaf_y + $share * ($end_y - $leaf_y))}]
    $buffer setPlacementStatus PLACED
    [input_iterm $buffer] connect $net
    set net [odb::dbNet_create $block "sram_clock_${index}_$stage"]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
    if {$first eq ""} {
      set first $buffer
    }
  }
  $iterm connect $net
  set sram [$iterm getInst]
  lappend sram_feeds [list $first "[$sram getName]/[[$iterm getMTerm] getName]"]
  puts [format "SRAM %s: %.1f um from %s, %d buffers" [$sram getName] \
    [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}] [$nearest getName] $stages]
}
global_connect
detailed_placement
puts "SRAM clock pins on the register tree: [llength $sram_feeds]"

# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints of both modes are read again before repair.
source $here/modes.tcl
estimate_parasitics -placement
source $here/reports.tcl

# The SRAM's offset from the flops' mean arrival, summed over both corners
proc sram_offset {pin means} {
  set offset 0.0
  foreach scene {slow fast} {
    set late [lindex [clock_arrival [get_pins $pin] $scene] 1]
    set offset [expr {$offset + $late - [dict get $means $scene]}]
  }
  return $offset
}

# A chain with repeaters comes late by them. Its first buffer then moves up the
# tree a level at a time, as long as that brings the SRAM nearer the flops' mean
# arrival, over both corners.
set lateness 10.0
for {set round 0} {$round < 6} {incr round} {
  set means [dict create slow [flop_clock_mean slow] fast [flop_clock_mean fast]]
  set moved {}
  foreach entry $sram_feeds {
    lassign $entry buffer pin
    set offset [sram_offset $pin $means]
    if {$offset <= 2 * $lateness} continue
    set feed [[input_iterm $buffer] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} continue
    set upper [[input_iterm [$driver getInst]] getNet]
    [input_iterm $buffer] disconnect
    [input_iterm $buffer] connect $upper
    lappend moved [list $buffer $pin $feed $offset]
  }
  if {![llength $moved]} break
  estimate_parasitics -placement
  set reverted 0
  foreach entry $moved {
    lassign $entry buffer pin feed offset
    if {abs([sram_offset $pin $means]) >= abs($offset)} {
      [input_iterm $buffer] disconnect
      [input_iterm $buffer] connect $feed
      incr reverted
    }
  }
  puts "SRAM clocks moved up the tree: [expr {[llength $moved] - $reverted}] of [llength $moved] tried"
  if {$reverted} {
    estimate_parasitics -placement
  }
}
report_clock_arrivals "tree as built"

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_modes "clock tree, after repair"
report_clock_arrivals "tree after repair"
