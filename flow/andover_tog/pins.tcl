# top-level pins: links and verdicts north, register port west, clock and test south

set block [ord::get_db_block]
set die [$block getDieArea]

# the bits of a port, LSB first, or the scalar port itself
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set i 0} {[$block findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  return $bits
}

proc ports_of {names} {
  set bits {}
  foreach name $names {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# every step-th track of a layer, as x (vertical layers) or y (horizontal layers)
proc tracks_of {layer_name step} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set all [$grid getGridX]
  } else {
    set all [$grid getGridY]
  }
  set picked {}
  for {set i 0} {$i < [llength $all]} {incr i $step} {
    lappend picked [lindex $all $i]
  }
  return $picked
}

# Merges the tracks of two layers into one ordered list of {position layer}
# slots and takes the count needed from those inside [low, high], centred there.
proc slots_between {low high count first_layer first_step second_layer second_step} {
  set slots {}
  foreach layer [list $first_layer $second_layer] step [list $first_step $second_step] {
    foreach position [tracks_of $layer $step] {
      if {$position >= $low && $position <= $high} {
        lappend slots [list $position $layer]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set spare [expr {[llength $slots] - $count}]
  if {$spare < 0} {
    error "$count pins need [expr {-$spare}] more slots between $low and $high"
  }
  set start [expr {$spare / 2}]
  return [lrange $slots $start [expr {$start + $count - 1}]]
}

# Each pin is its layer's width across and reaches 0.288 um into the die.
set pin_depth 0.288
proc pin_width {layer_name} {
  return [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
}

# north edge, in the host bridge's order
set link_fields {valid ready sop eop t sid hdr data}
set verdict_fields {valid pass class sid seq}
set north {}
foreach port {0 1 2 3} {
  set names {}
  foreach field $link_fields { lappend names ig${port}_$field }
  foreach field $verdict_fields { lappend names vd${port}_$field }
  foreach field $link_fields { lappend names eg${port}_$field }
  lappend north {*}[ports_of $names]
}

# M5 on every second track (96 nm) and M7 on every fourth (256 nm), merged
# west to east, centred on the edge.
set slots [slots_between [$die xMin] [$die xMax] [llength $north] M5 2 M7 4]
set top_y [expr {[ord::dbu_to_microns [$die yMax]] - $pin_depth / 2}]
foreach name $north slot $slots {
  lassign $slot x layer
  place_pin -pin_name $name -layer $layer \
    -location [list [ord::dbu_to_microns $x] $top_y] \
    -pin_size [list [pin_width $layer] $pin_depth] -force_to_die_boundary
}
puts [format "north edge: %d pins from x %.3f to %.3f um" [llength $north] \
  [ord::dbu_to_microns [lindex $slots 0 0]] [ord::dbu_to_microns [lindex $slots end 0]]]

# The register port enters the west channel between u_port1 and u_port0,
# which carries it to the spine.
set lower [[$block findInst u_port1] getBBox]
set upper [[$block findInst u_port0] getBBox]
set register [ports_of {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata reg_irq}]
set slots [lreverse [slots_between [$lower yMax] [$upper yMin] [llength $register] M4 2 M6 2]]
set west_x [expr {[ord::dbu_to_microns [$die xMin]] + $pin_depth / 2}]
foreach name $register slot $slots {
  lassign $slot y layer
  place_pin -pin_name $name -layer $layer \
    -location [list $west_x [ord::dbu_to_microns $y]] \
    -pin_size [list $pin_depth [pin_width $layer]] -force_to_die_boundary
}
puts [format "west edge: %d pins from y %.3f to %.3f um" [llength $register] \
  [ord::dbu_to_microns [lindex $slots end 0]] [ord::dbu_to_microns [lindex $slots 0 0]]]

# clock, reset and test at the foot of the spine
set west [[$block findInst u_port1] getBBox]
set east [[$block findInst u_port2] getBBox]
set south [ports_of {clk rst_n scan_en test_mode scan_in scan_out}]
set slots [slots_between [$west xMax] [$east xMin] [llength $south] M5 4 M7 4]
set bottom_y [expr {[ord::dbu_to_microns [$die yMin]] + $pin_depth / 2}]
foreach name $south slot $slots {
  lassign $slot x layer
  place_pin -pin_name $name -layer $layer \
    -location [list [ord::dbu_to_microns $x] $bottom_y] \
    -pin_size [list [pin_width $layer] $pin_depth] -force_to_die_boundary
}
puts [format "south edge: %d pins from x %.3f to %.3f um" [llength $south] \
  [ord::dbu_to_microns [lindex $slots 0 0]] [ord::dbu_to_microns [lindex $slots end 0]]]

# every port placed
set placed [expr {[llength $north] + [llength $register] + [llength $south]}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "placed $placed of $ports ports"
}
