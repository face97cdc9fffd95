# Routing layers: nothing of the partition above M6

source [file join [file dirname [info script]] load_layout.tcl]

set top_layer M6
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set misses {}

proc above_top {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::top_level}
}

# the flow's own setting
if {[info exists ::env(MAX_ROUTING_LAYER)] && [above_top $::env(MAX_ROUTING_LAYER)]} {
  lappend misses "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}

# pins and supply shapes
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above_top [[$box getTechLayer] getName]]} {
        lappend misses "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend misses "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Signal wiring is read from the DEF text, one layer name after each ROUTED or NEW.
set wired 0
set file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {- layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
      incr wired
      if {[above_top $layer_name]} {
        lappend misses "signal wire on $layer_name"
      }
    }
  }
}
close $file

foreach miss [lrange [lsort -unique $misses] 0 19] {
  puts "  $miss"
}
verdict check_layers [expr {![llength $misses]}] \
  "top layer $top_layer; $wired signal wire segments read; [llength $misses] shapes or settings above it"
