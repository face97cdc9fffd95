# Pins: all on the west edge, link pins in the north half on M4 and M6 in bus order

source [file join [file dirname [info script]] load_layout.tcl]

set link_layers {M4 M6}
set other_layers {M4 M6}

# South to north, as the east instances' buses arrive: the copy of the sop beats,
# ingress, verdict, egress, each field in turn and each bus from bit 0.
set link_order {
  ig_look_valid ig_look_t ig_look_sid ig_look_class
  ig_valid ig_ready ig_sop ig_eop ig_sid ig_hdr ig_data
  vd_valid vd_pass vd_class vd_sid vd_seq
  eg_valid eg_ready eg_sop eg_eop eg_t eg_sid eg_hdr eg_data
}

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misses {}
set link {}
set others 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend misses "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] != [$die xMin]} {
    lappend misses [format "%s is not on the west edge (x %.3f um)" $name [microns [$box xMin]]]
  }
  regexp {^([a-z_]+?)(\[([0-9]+)\])?$} $name -> base - bit
  if {[lsearch -exact $link_order $base] >= 0} {
    if {$y <= $middle} {
      lappend misses "$name is in the south half"
    }
    if {$layer ni $link_layers} {
      lappend misses "$name is on $layer"
    }
    lappend link [list $y [lsearch -exact $link_order $base] [expr {$bit eq "" ? -1 : $bit}] $name]
  } else {
    incr others
    if {$y >= $middle} {
      lappend misses "$name is in the north half"
    }
    if {$layer ni $other_layers} {
      lappend misses "$name is on $layer"
    }
  }
}

# the order by place must equal the order by field and bit
set by_place [lmap entry [lsort -integer -index 0 $link] { lindex $entry 3 }]
set by_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $link]] { lindex $entry 3 }]
set out_of_order 0
foreach placed $by_place wanted $by_order {
  if {$placed ne $wanted} {
    if {!$out_of_order} {
      lappend misses "order breaks at $placed, where $wanted should be"
    }
    incr out_of_order
  }
}

foreach miss [lrange $misses 0 19] {
  puts "  $miss"
}
verdict check_pins [expr {![llength $misses]}] \
  "[llength $link] link pins, $others others; [llength $misses] misses, $out_of_order link pins out of order"
