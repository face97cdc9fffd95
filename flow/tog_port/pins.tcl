# Pins on the west edge, which faces the spine in the master orientation

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [$die yMin]
set die_top [$die yMax]
set middle [expr {($die_bottom + $die_top) / 2}]
set margin [expr {round(1.0 * $dbu)}]

# Ports of one group in the given field order, each bus from bit 0 up.
proc ports_in_order {block prefix fields} {
  set ordered {}
  foreach field $fields {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq "${prefix}$field"} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^${prefix}${field}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "pins.tcl: no port ${prefix}$field"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Free track positions (y, layer) between low and high: every second track of
# each layer, with M6 tracks under a supply strap left out.
proc pin_slots {block tech layers low high} {
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq $layer} {
            lappend straps [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set count 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y < $low || $y > $high} continue
      set free 1
      foreach strap $straps {
        lassign $strap bottom top
        if {$y + $clearance > $bottom && $y - $clearance < $top} {
          set free 0
          break
        }
      }
      if {$free && [incr count] % 2} {
        lappend slots [list $y $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Spread the ports, first to last from south to north, evenly over the slots.
proc place_in_order {ports slots dbu} {
  set count [llength $ports]
  set available [llength $slots]
  if {$count > $available} {
    error "pins.tcl: $count ports for $available places"
  }
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {int(($i + 0.5) * $available / $count)}]]
    lassign $slot y layer
    place_pin -pin_name [lindex $ports $i] -layer $layer \
      -location [list 0 [expr {$y / double($dbu)}]] -force_to_die_boundary
  }
}

# Link pins, north half, in the order of the east instances' buses: reading
# south to north, the copy of the sop beats, the ingress link, the verdict
# input, then the egress link.
set link_ports [concat \
  [ports_in_order $block ig_ {look_valid look_t look_sid look_class valid ready sop eop sid hdr data}] \
  [ports_in_order $block vd_ {valid pass class sid seq}] \
  [ports_in_order $block eg_ {valid ready sop eop t sid hdr data}]]
place_in_order $link_ports \
  [pin_slots $block $tech {M4 M6} [expr {$middle + $margin}] [expr {$die_top - $margin}]] $dbu

# Clock, reset, configuration, status, errors and scan, south half, reading north to south.
set other_ports {}
foreach group {clk rst_n cfg_ st_ err_ cnt_ scan_en test_mode scan_in scan_out} {
  set group_ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name eq $group || [string match "${group}*" $name] && [string index $group end] eq "_"
        || [regexp "^${group}\\\[" $name]} {
      lappend group_ports $name
    }
  }
  lappend other_ports {*}[lsort -dictionary $group_ports]
}
place_in_order [lreverse $other_ports] \
  [pin_slots $block $tech {M4} [expr {$die_bottom + $margin}] [expr {$middle - $margin}]] $dbu

# every signal port must be placed by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}

# boundary registers beside the pins just placed
source [file join [file dirname [file normalize [info script]]] boundary.tcl]
