# Hold ECO on the routed top, with its wires extracted

# Detailed routing took up to 21 ps of hold from north-edge inputs that the
# tree's repair had left 10 ps over. Those ends get hold cells here. Only the
# new cells may move, and only the nets that they touch are routed again.
source [file join $::env(TOP_FLOW_DIR) modes.tcl]
source [file join $::env(TOP_FLOW_DIR) reports.tcl]

# The timer and the repair use the extracted wires only once they are read
# back, in every scene.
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

# Registers and clock gates that an input port feeds get 15 ps more hold
# uncertainty in this ECO. Flat timing reads these ports against the top's own
# registers, as this layout does, so their flat hold equals the top's own and
# the margin only keeps them clear of detailed routing's last moves. A larger
# one buys hold with hold cells that the slow corner pays for in setup.
set port_margin 15
set port_clocks {}
foreach scene {fast shift_fast} {
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $port_margin] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    set cell [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]
          || ([string match ICG* [get_property $cell ref_name]] && [get_property $pin name] eq "CLK")} {
        lappend port_clocks $pin
      }
    }
  }
}
set port_clocks [lsort -unique $port_clocks]
puts "Hold ECO: [llength $port_clocks] registers fed by input ports within $port_margin ps of hold"
proc port_uncertainty {pins hold} {
  foreach mode {shift func} {
    set_mode $mode
    if {$hold eq ""} {
      unset_clock_uncertainty -hold $pins
    } else {
      set_clock_uncertainty -hold $hold $pins
    }
  }
}
if {[llength $port_clocks]} {
  port_uncertainty $port_clocks [expr {8 + $port_margin}]
}

set misses [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
if {$misses >= 0} {
  puts "Hold ECO: no end misses hold"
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

  global_route -start_incremental
  set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
  unset_dont_use $hold_cells
  # A margin just under zero keeps the repair from padding ends that already
  # meet hold, which took 600 hold cells where 60 served.
  repair_timing -hold -hold_margin -0.1 -match_cell_footprint -skip_cell_moves -verbose
  set_dont_use $hold_cells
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
}
if {[llength $port_clocks]} {
  port_uncertainty $port_clocks ""
}
if {$misses < 0} {
  extract_and_read
  report_modes "detailed route, extracted, after the hold ECO"
}

# Slew ECO. A few repair buffers drive nets that the detailed routes took round
# the crowded corners of the spine and strip, and their far ends break the 320 ps
# slew limit, which no repair before routing saw. The router's own repair on the
# extracted routes buffers them where the wires went round, routes the changed
# nets again and keeps a round only if setup, hold and the route hold too.
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  source $::env(ROUTED_REPAIR_TCL)
  extract_and_read
  report_modes "detailed route, extracted, after the slew ECO"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
