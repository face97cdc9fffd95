# andover_tog floorplan: partitions, pins and station regions

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [$die xMax]
set edge [ord::microns_to_dbu $::env(TOP_EDGE_MARGIN)]
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL)]

# partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tog_port"} {
    dict set partitions [$inst getName] $inst
  }
}
if {[lsort [dict keys $partitions]] ne {u_port0 u_port1 u_port2 u_port3}} {
  error "expected the partitions u_port0 to u_port3, found [dict keys $partitions]"
}
set master [[dict get $partitions u_port0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# place_macro puts a partition's y on the common grid of the M4 and M6 tracks,
# where its pins meet the top's tracks. We pick grid points ourselves, rounding
# the north pair down, so that the snap never widens the channel.
proc common_pitch {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}
set tech [ord::get_db_tech]
set grid [common_pitch [[$tech findLayer M4] getPitch] [[$tech findLayer M6] getPitch]]

# The south pair sits on the south margin and the north pair one channel above
# it. The west pair is mirrored so that its spine-facing edge looks east.
set west_x $edge
set east_x [expr {$die_width - $edge - $width}]
set south_y [expr {($edge + $grid - 1) / $grid * $grid}]
set north_y [expr {($south_y + $height + $channel) / $grid * $grid}]
set places [dict create \
  u_port0 [list $west_x $north_y MY] \
  u_port1 [list $west_x $south_y MY] \
  u_port2 [list $east_x $south_y R0] \
  u_port3 [list $east_x $north_y R0]]

dict for {name place} $places {
  lassign $place x y orientation
  place_macro -macro_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation
}

foreach name [lsort [dict keys $partitions]] {
  set box [[dict get $partitions $name] getBBox]
  puts [format "partition %s %s at (%.3f %.3f) to (%.3f %.3f)" $name \
    [[dict get $partitions $name] getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# The link buses turn from the strip into the spine at the spine's two top
# corners, where the global routes ran over the layers' reserve. The repeaters
# that placement put there, over a thousand at each corner, took the M2 to M4
# tracks that the turns need, so no cell is placed within 15 um of either
# corner. The taps that the next step puts there are taken out again.
set corner_reach [ord::microns_to_dbu 15.0]
set north_west [[dict get $partitions u_port0] getBBox]
set north_east [[dict get $partitions u_port3] getBBox]
foreach corner_x [list [$north_west xMax] [$north_east xMin]] {
  set corner_y [$north_west yMax]
  odb::dbBlockage_create $block [expr {$corner_x - $corner_reach}] [expr {$corner_y - $corner_reach}] \
    [expr {$corner_x + $corner_reach}] [expr {$corner_y + $corner_reach}]
}

# Scan flops go in first, so that the station regions are sized for them.
source [file join $::env(TOP_FLOW_DIR) scan_swap.tcl]

# pins, then the stations under them
source [file join $::env(TOP_FLOW_DIR) pins.tcl]
source [file join $::env(TOP_FLOW_DIR) stations.tcl]
