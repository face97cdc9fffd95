# station regions: edge stations under their port's pins, mid-spine stations at the channels

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Regions are sized to be half full, which leaves room for the clock tree
# and repair buffers.
set region_density 0.5

# cells of the named instances, whatever separator the flat netlist uses
proc cells_of {prefixes} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string match "$prefix/*" $name] || [string match "$prefix.*" $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# The flat netlist keeps instance paths on registers and clock gates only, so a
# station's own gates are found from its registers' inputs: a gate joins when
# every load it drives already belongs to the station.
proc with_input_cone {cells} {
  set members [dict create]
  foreach inst $cells {
    dict set members [$inst getName] 1
  }
  set frontier $cells
  while {$frontier ne {}} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set gate [$driver getInst]
        if {[dict exists $members [$gate getName]] || [$gate getRegion] ne "NULL"} {
          continue
        }
        set master [$gate getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential]} {
          continue
        }
        set private 1
        foreach output [$gate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set private 0
            }
          }
        }
        if {$private} {
          dict set members [$gate getName] 1
          lappend cells $gate
          lappend next $gate
        }
      }
    }
    set frontier $next
  }
  return $cells
}

proc area_of {cells} {
  set area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc snap {value step origin} {
  return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

proc make_region {name cells x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "region %s: %d cells, %.1f um2, box (%.3f %.3f) to (%.3f %.3f), %.0f%% full" \
    $name [llength $cells] [expr {[area_of $cells] / 1e6}] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [expr {100.0 * [area_of $cells] / (double($x1 - $x0) * ($y1 - $y0))}]]
}

# The rows along the north edge stay outside the regions for the pins' buffers,
# which come later and may not enter a region.
set buffer_rows 16

# The northern partitions' egress pins stand at the spine's top corners, about
# 200 um from their north pins. An egress station under those pins left the
# partition's side over its budget, so the egress stations of ports 0 and 3 sit
# in the strip's lower band, from the corner keep-out to the far end of the
# port's egress pins, with the ingress and verdict stations under the pins.
set corner_clearance [ord::microns_to_dbu 15.0]
set band_gap [ord::microns_to_dbu 2.0]
set north_west [[$block findInst u_port0] getBBox]
set north_east [[$block findInst u_port3] getBBox]
set egress_apart {0 3}

# edge stations, under the span of their port's north pins
foreach port {0 1 2 3} {
  set low [$core xMax]
  set high [$core xMin]
  set egress_low [$core xMax]
  set egress_high [$core xMin]
  foreach bterm [$block getBTerms] {
    if {[regexp "^(ig|vd|eg)${port}_" [$bterm getName] -> kind]} {
      set box [$bterm getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
      if {$kind eq "eg"} {
        set egress_low [expr {min($egress_low, [$box xMin])}]
        set egress_high [expr {max($egress_high, [$box xMax])}]
      }
    }
  }
  set x0 [snap $low $site_width [$core xMin]]
  set x1 [snap $high $site_width [$core xMin]]
  set members [list u_edge_ig$port u_edge_lk$port u_edge_vd$port u_edge_eg$port]
  if {$port in $egress_apart} {
    set members [list u_edge_ig$port u_edge_lk$port u_edge_vd$port]
  }
  set cells [with_input_cone [cells_of $members]]
  set depth [expr {[area_of $cells] / $region_density / ($x1 - $x0)}]
  set rows [expr {max(1, int(ceil($depth / $row_height)))}]
  set y1 [expr {[snap [$core yMax] $row_height [$core yMin]] - $buffer_rows * $row_height}]
  set y0 [expr {$y1 - $rows * $row_height}]
  make_region edge_stations_$port $cells $x0 $y0 $x1 $y1

  if {$port in $egress_apart} {
    set band_top [expr {$y0 - [snap $band_gap $row_height 0]}]
    set band_bottom [snap [expr {[$north_west yMax] + $corner_clearance}] $row_height [$core yMin]]
    if {$band_bottom < [$north_west yMax] + $corner_clearance} {
      set band_bottom [expr {$band_bottom + $row_height}]
    }
    if {$port == 0} {
      set ex0 [snap $egress_low $site_width [$core xMin]]
      set ex1 [snap [expr {[$north_west xMax] - $corner_clearance}] $site_width [$core xMin]]
    } else {
      set ex0 [snap [expr {[$north_east xMin] + $corner_clearance}] $site_width [$core xMin]]
      set ex1 [snap $egress_high $site_width [$core xMin]]
    }
    set cells [with_input_cone [cells_of [list u_edge_eg$port]]]
    make_region egress_stations_$port $cells $ex0 $band_bottom $ex1 $band_top
  }
}

# Mid-spine stations of ports 1 and 2 sit in the spine at the height of the
# channels, each in the half of the spine nearer its partition.
set west [[$block findInst u_port1] getBBox]
set east [[$block findInst u_port2] getBBox]
set upper [[$block findInst u_port0] getBBox]
set channel_middle [expr {([$west yMax] + [$upper yMin]) / 2}]
set spine_middle [expr {([$west xMax] + [$east xMin]) / 2}]
set margin [ord::microns_to_dbu 2.0]
set halves [dict create \
  1 [list [expr {[$west xMax] + $margin}] [expr {$spine_middle - $margin}]] \
  2 [list [expr {$spine_middle + $margin}] [expr {[$east xMin] - $margin}]]]
dict for {port half} $halves {
  set x0 [snap [lindex $half 0] $site_width [$core xMin]]
  set x1 [snap [lindex $half 1] $site_width [$core xMin]]
  set cells [with_input_cone [cells_of [list u_mid_ig$port u_mid_lk$port u_mid_vd$port u_mid_eg$port]]]
  set needed [expr {[area_of $cells] / $region_density / ($x1 - $x0)}]
  set rows [expr {max(1, int(ceil($needed / $row_height)))}]
  set y0 [snap [expr {$channel_middle - $rows * $row_height / 2}] $row_height [$core yMin]]
  set y1 [expr {$y0 + $rows * $row_height}]
  make_region mid_stations_$port $cells $x0 $y0 $x1 $y1
}
