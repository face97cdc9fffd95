# Hold ECO on the routed partition, with its wires extracted

# The input registers stand beside their pins, so their hold rests on the hold
# cells of the tree's repair, and detailed routing took up to 5 ps from ends
# that global routing had left within the 15 ps margin. Those ends get hold
# cells here. Only the new cells may move, and only the nets that they touch are
# routed again.
set here [file dirname [file normalize [info script]]]
source [file join $here modes.tcl]
source [file join $here reports.tcl]

proc extract_and_read {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $spef
  }
}
define_process_corner -ext_model_index 0 X
extract_and_read
report_modes "detailed route, extracted, before the hold ECO"

set misses [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene shift_fast])}]
if {$misses >= 2.0} {
  puts "Hold ECO: every end meets hold by 2 ps"
} else {
  set block [ord::get_db_block]
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Flat timing at the top reads hold inside the partition a few picoseconds
  # worse than the partition alone, so the ECO keeps 2 ps in hand.
  global_route -start_incremental
  repair_timing -hold -hold_margin 2 -match_cell_footprint -skip_cell_moves -verbose
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net that a new, moved or resized cell touches
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Hold ECO: [dict size $changed] nets routed again"
  global_route -end_incremental
  if {[dict size $changed] > 0} {
    detailed_route {*}$::all_args
  }
  extract_and_read
  report_modes "detailed route, extracted, after the hold ECO"
}

# Setup ECO. The hold cells of the link inputs leave their ends a few
# picoseconds short of setup at the slow corner. The router's own repair on the
# extracted routes sizes and buffers them, routes the changed nets again and
# keeps a round only if setup, hold and the route hold too.
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
  extract_and_read
  report_modes "detailed route, extracted, after the setup ECO"
}
