# Boundary registers beside their pins: one region per port group on the west edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Regions are 40% full, which leaves room for the clock tree, repair buffers
# and the hold buffers that the input registers need so near their pins. The first 3 um of the edge stay outside every region, because the
# port buffers come later and may not enter one.
set region_density 0.4
set edge_strip [ord::microns_to_dbu 3.0]
set widest [ord::microns_to_dbu 28.0]
set narrowest [ord::microns_to_dbu 4.0]

# Port groups by name. The reset fans out to every register, and the clock and
# scan ports have no boundary registers.
set ::boundary_groups {egress {eg_} ingress {ig_} verdict {vd_} config {cfg_} status {st_} errors {err_} counters {cnt_}}

proc group_of_port {name} {
  foreach {group prefixes} $::boundary_groups {
    foreach prefix $prefixes {
      if {[string match "${prefix}*" $name]} {
        return $group
      }
    }
  }
  return ""
}

# Registers and gates between a port and the first registers behind it, which
# are the port's fan-out for an input and its fan-in for an output
proc port_cone {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set seen [dict create]
  set cells {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [$inst isBlock]} continue
        dict set seen [$inst getName] 1
        lappend cells $inst
        if {[[$inst getMaster] isSequential]} continue
        foreach pin [$inst getITerms] {
          if {$input ? [$pin isOutputSignal] : [$pin isInputSignal]} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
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

# cells and pin span of each group, each cell in the first group that reaches it
set members [dict create]
set owner [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group [group_of_port [$bterm getName]]
  if {$group eq ""} continue
  set box [$bterm getBBox]
  if {![dict exists $members $group]} {
    dict set members $group [dict create cells {} low [$box yMin] high [$box yMax]]
  }
  set entry [dict get $members $group]
  dict set entry low [expr {min([dict get $entry low], [$box yMin])}]
  dict set entry high [expr {max([dict get $entry high], [$box yMax])}]
  set cells [dict get $entry cells]
  foreach inst [port_cone $bterm] {
    if {[dict exists $owner [$inst getName]]} continue
    dict set owner [$inst getName] $group
    lappend cells $inst
  }
  dict set entry cells $cells
  dict set members $group $entry
}

# A group whose cells fit beside its pins at the widest box takes the pins'
# span and the width that it needs. A larger one takes the widest box and the
# height that it needs, centred on its pins.
set boxes {}
dict for {group entry} $members {
  dict with entry {
    set need [expr {[area_of $cells] / $region_density}]
    set span [expr {$high - $low}]
    if {$need <= double($widest) * $span} {
      set width [expr {max($narrowest, $need / max($span, 1))}]
      set height $span
    } else {
      set width $widest
      set height [expr {$need / $widest}]
    }
    set rows [expr {max(1, int(ceil($height / $row_height)))}]
    set middle [expr {($low + $high) / 2.0}]
    lappend boxes [list $group $middle $rows $width]
  }
}

# Stack the boxes along the edge in pin order, each as near its pins as its
# neighbours allow, first pushed north and then back south from the core's top.
set row_origin [$core yMin]
set placed {}
set floor [$core yMin]
foreach entry [lsort -real -index 1 $boxes] {
  lassign $entry group middle rows width
  set y0 [snap [expr {$middle - $rows * $row_height / 2.0}] $row_height $row_origin]
  set y0 [expr {max($y0, $floor)}]
  set floor [expr {$y0 + $rows * $row_height}]
  lappend placed [list $group $y0 $rows $width]
}
set ceiling [snap [$core yMax] $row_height $row_origin]
if {[$core yMax] < $ceiling} {
  set ceiling [expr {$ceiling - $row_height}]
}
set stacked {}
foreach entry [lreverse $placed] {
  lassign $entry group y0 rows width
  set y0 [expr {min($y0, $ceiling - $rows * $row_height)}]
  set ceiling $y0
  lappend stacked [list $group $y0 $rows $width]
}
if {$ceiling < [$core yMin]} {
  error "boundary.tcl: the boundary regions need more than the core's height"
}

set x0 [snap [expr {[$core xMin] + $edge_strip}] $site_width [$core xMin]]
foreach entry [lreverse $stacked] {
  lassign $entry group y0 rows width
  set cells [dict get $members $group cells]
  set x1 [snap [expr {$x0 + $width}] $site_width [$core xMin]]
  set y1 [expr {$y0 + $rows * $row_height}]
  set region [odb::dbRegion_create $block boundary_$group]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "region boundary_%s: %d cells, %.1f um2, box (%.3f %.3f) to (%.3f %.3f), %.0f%% full" \
    $group [llength $cells] [expr {[area_of $cells] / 1e6}] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [expr {100.0 * [area_of $cells] / (double($x1 - $x0) * ($y1 - $y0))}]]
}
