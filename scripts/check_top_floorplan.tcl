# Placed top level against its floorplan, from CHECK_DEF unless a design is loaded

if {[[ord::get_db] getChip] eq "NULL"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set channel_limit 12.0
set pin_list [file join [file dirname [file normalize [info script]]] .. tests cases host_bridge_pins.txt]
if {[info exists ::env(HOST_BRIDGE_PINS)]} {
  set pin_list $::env(HOST_BRIDGE_PINS)
}

set failures 0
proc verdict {passed name figure} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failures
  }
}

proc examples {names} {
  if {$names eq {}} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }])"
}

proc um {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# partitions
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tog_port"} {
    dict set partitions [$inst getName] $inst
  }
}
set names [lsort [dict keys $partitions]]
verdict [expr {$names eq {u_port0 u_port1 u_port2 u_port3}}] "partitions" "tog_port instances: $names"
if {$names ne {u_port0 u_port1 u_port2 u_port3}} {
  exit 1
}

# orientation and quadrant of each partition, with its link pins on the spine side
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set expected [dict create \
  u_port0 {MY west north} \
  u_port1 {MY west south} \
  u_port2 {R0 east south} \
  u_port3 {R0 east north}]
dict for {name want} $expected {
  lassign $want orientation side half
  set inst [dict get $partitions $name]
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set actual_side [expr {$centre_x < $middle_x ? "west" : "east"}]
  set actual_half [expr {$centre_y < $middle_y ? "south" : "north"}]
  verdict [expr {[$inst getOrient] eq $orientation}] "$name orientation" \
    "[$inst getOrient] (want $orientation)"
  verdict [expr {$actual_side eq $side && $actual_half eq $half}] "$name position" \
    "$actual_half-$actual_side at ([um [$box xMin]] [um [$box yMin]]) to ([um [$box xMax]] [um [$box yMax]]) (want $half-$side)"
  set pin_box [[$inst findITerm ig_valid] getBBox]
  set spine_edge [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
  set pin_x [expr {$side eq "west" ? [$pin_box xMax] : [$pin_box xMin]}]
  verdict [expr {$pin_x == $spine_edge}] "$name link pins face the spine" \
    "ig_valid at x [um $pin_x], spine-facing edge at x [um $spine_edge]"
}

# channels between the north and south partitions, and the spine between the pairs
foreach {north south side} {u_port0 u_port1 west u_port3 u_port2 east} {
  set upper [[dict get $partitions $north] getBBox]
  set lower [[dict get $partitions $south] getBBox]
  set gap [ord::dbu_to_microns [expr {[$upper yMin] - [$lower yMax]}]]
  set aligned [expr {[$upper xMin] == [$lower xMin] && [$upper xMax] == [$lower xMax]}]
  verdict [expr {$gap > 0 && $gap <= $channel_limit && $aligned}] "$side channel" \
    [format "%.3f um between %s and %s (limit %.1f um)%s" $gap $south $north $channel_limit \
      [expr {$aligned ? "" : ", pair not aligned"}]]
}
set spine_west [[[dict get $partitions u_port1] getBBox] xMax]
set spine_east [[[dict get $partitions u_port2] getBBox] xMin]
set spine [ord::dbu_to_microns [expr {$spine_east - $spine_west}]]
puts [format "INFO spine: %.3f um wide, die %s x %s um" $spine [um [$die dx]] [um [$die dy]]]

# side of the die that a pin touches, and its layers
proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  return [list $side [lsort -unique $layers]]
}

# pin sides and layers
set groups {
  north {^(ig|eg|vd)[0-3]_} {M5 M7}
  west {^reg_} {M2 M4 M6}
  south {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)} {M3 M5 M7}
}
set north_pins {}
set west_pins {}
set south_pins {}
set unassigned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set matched 0
  foreach {side pattern layers} $groups {
    if {[regexp $pattern $name]} {
      lappend ${side}_pins $bterm
      set matched 1
      break
    }
  }
  if {!$matched} {
    lappend unassigned $name
  }
}
verdict [expr {$unassigned eq {}}] "pins with a side" \
  "[llength $unassigned] ports outside the north, west and south groups[examples $unassigned]"
foreach {side pattern layers} $groups {
  set wrong_side {}
  set wrong_layer {}
  foreach bterm [set ${side}_pins] {
    lassign [pin_place $bterm] actual used
    if {$actual ne $side} {
      lappend wrong_side "[$bterm getName]:$actual"
    }
    foreach layer $used {
      if {$layer ni $layers} {
        lappend wrong_layer "[$bterm getName]:$layer"
      }
    }
  }
  set count [llength [set ${side}_pins]]
  verdict [expr {$count > 0 && $wrong_side eq {}}] "$side pin side" \
    "[expr {$count - [llength $wrong_side]}] of $count on the $side edge[examples $wrong_side]"
  verdict [expr {$count > 0 && $wrong_layer eq {}}] "$side pin layers" \
    "[llength $wrong_layer] of $count off [join $layers /][examples $wrong_layer]"
}

# The register port enters the west channel and the clock and test pins stand
# at the foot of the spine.
set lower [[dict get $partitions u_port1] getBBox]
set upper [[dict get $partitions u_port0] getBBox]
set outside 0
foreach bterm $west_pins {
  set box [$bterm getBBox]
  if {[$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin]} {
    incr outside
  }
}
verdict [expr {$outside == 0}] "register port at the west channel" \
  "$outside of [llength $west_pins] outside y [um [$lower yMax]] to [um [$upper yMin]]"
set east_box [[dict get $partitions u_port2] getBBox]
set outside 0
foreach bterm $south_pins {
  set box [$bterm getBBox]
  if {[$box xMin] < [$lower xMax] || [$box xMax] > [$east_box xMin]} {
    incr outside
  }
}
verdict [expr {$outside == 0}] "clock and test pins at the foot of the spine" \
  "$outside of [llength $south_pins] outside x [um [$lower xMax]] to [um [$east_box xMin]]"

# north-edge order, west to east, against the host bridge's list
set want {}
set file [open $pin_list]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend want $line
  }
}
close $file
set placed {}
foreach bterm $north_pins {
  set box [$bterm getBBox]
  lappend placed [list [expr {[$box xMin] + [$box xMax]}] [$bterm getName]]
}
set have {}
foreach entry [lsort -integer -index 0 $placed] {
  lappend have [lindex $entry 1]
}
set span [expr {([lindex [lsort -integer -index 0 $placed] end 0] - [lindex [lsort -integer -index 0 $placed] 0 0]) / 2}]
puts [format "INFO north pins: %s um, %.1f%% of the edge" [um $span] [expr {100.0 * $span / [$die dx]}]]
set first_miss -1
for {set i 0} {$i < max([llength $want], [llength $have])} {incr i} {
  if {[lindex $want $i] ne [lindex $have $i]} {
    set first_miss $i
    break
  }
}
if {$first_miss < 0} {
  verdict 1 "north-edge order" "[llength $have] pins in the host bridge's order"
} else {
  verdict 0 "north-edge order" \
    "[llength $have] pins against [llength $want] listed, first difference at position [expr {$first_miss + 1}]: [lindex $have $first_miss] where the list has [lindex $want $first_miss]"
}

if {$failures > 0} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
