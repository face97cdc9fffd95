# route usage across the spine at the northern partitions' top edge and across both spine edges in the strip

set block [ord::get_db_block]
set die [$block getDieArea]
set north_west [[$block findInst u_port0] getBBox]
set north_east [[$block findInst u_port3] getBBox]

# The cut is taken through the middle of the gcell that holds the edge, so that
# a route is seen whichever gcell boundary its guides end on.
proc gcell_middle {position direction} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$direction eq "VERTICAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line >= $position} {
      return [expr {($low + $line) / 2}]
    }
    set low $line
  }
  return $position
}

# Counts, for each layer of the given direction, the nets whose guides cross
# the line at position between low and high, against the layer's tracks there.
proc report_cut {title direction position low high} {
  set block [ord::get_db_block]
  set position [gcell_middle $position $direction]
  set crossings [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getDirection] ne $direction} {
        continue
      }
      set box [$guide getBox]
      if {$direction eq "VERTICAL"} {
        set across [expr {[$box yMin] < $position && [$box yMax] > $position}]
        set inside [expr {[$box xMax] > $low && [$box xMin] < $high}]
      } else {
        set across [expr {[$box xMin] < $position && [$box xMax] > $position}]
        set inside [expr {[$box yMax] > $low && [$box yMin] < $high}]
      }
      if {$across && $inside} {
        dict set layers [$layer getName] 1
      }
    }
    foreach name [dict keys $layers] {
      dict incr crossings $name
    }
  }

  puts [format "%s (at %.3f um, from %.3f to %.3f um)" $title \
    [ord::dbu_to_microns $position] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
  puts [format "  %-6s %8s %8s %8s" layer nets tracks usage]
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set total_nets 0
  set total_tracks 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} {
      continue
    }
    if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    if {$direction eq "VERTICAL"} {
      set lines [$grid getGridX]
    } else {
      set lines [$grid getGridY]
    }
    set tracks 0
    foreach line $lines {
      if {$line >= $low && $line <= $high} {
        incr tracks
      }
    }
    set nets 0
    if {[dict exists $crossings [$layer getName]]} {
      set nets [dict get $crossings [$layer getName]]
    }
    incr total_nets $nets
    incr total_tracks $tracks
    puts [format "  %-6s %8d %8d %7.1f%%" [$layer getName] $nets $tracks [expr {100.0 * $nets / max(1, $tracks)}]]
  }
  puts [format "  %-6s %8d %8d %7.1f%%" all $total_nets $total_tracks [expr {100.0 * $total_nets / max(1, $total_tracks)}]]
}

report_cut "spine at the northern partitions' top edge" VERTICAL \
  [$north_west yMax] [$north_west xMax] [$north_east xMin]
report_cut "strip at the spine's west edge" HORIZONTAL \
  [$north_west xMax] [$north_west yMax] [$die yMax]
report_cut "strip at the spine's east edge" HORIZONTAL \
  [$north_east xMin] [$north_east yMax] [$die yMax]
