# Both modes for the repair after global routing, the layers' reserves, no signal routes over the partitions

source [file join $::env(TOP_FLOW_DIR) modes.tcl]
source [file join $::env(TOP_FLOW_DIR) fastroute.tcl]

# M7 is the only signal layer that the partitions leave open, and it runs
# north-south, so a route over a partition can leave it only into the strip or
# a channel. The router took that way for the link buses when the spine filled
# up, and the buses then crowded the channels' mouths with runs that no
# repeater can break. The spine carries every bus instead.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tog_port"} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] \
    -layer M7 -adjustment 1.0
}

