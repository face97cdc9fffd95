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

# An ECO in place: every placed cell is held, the script adds or resizes cells,
# only the new cells are legalized, and the nets that a new, moved or resized
# cell touches are routed again. Gives the number of nets routed again.
proc eco_in_place {script} {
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
  uplevel 1 $script
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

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
  global_route -end_incremental
  if {[dict size $changed] > 0} {
    detailed_route {*}$::all_args
  }
  return [dict size $changed]
}

set misses [expr {min([worst_slack -min -scene fast], [worst_slack -min -scene slow])}]
if {$misses >= 0} {
  puts "Hold ECO: no end misses hold"
} else {
  set routed [eco_in_place {
    set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
    unset_dont_use $hold_cells
    # A margin just under zero keeps the repair from padding ends that already
    # meet hold, which took 600 hold cells where 60 served.
    repair_timing -hold -hold_margin -0.1 -match_cell_footprint -skip_cell_moves -verbose
    set_dont_use $hold_cells
  }]
  puts "Hold ECO: $routed nets routed again"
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

# Weak drivers of long routes. Where an RVT or LVT BUFx2 drove a route of over
# 120 um (5 to 6.4 kOhm), sign-off's timer read far-end slews of 0.32 to 0.43 ns
# that the router's own timer put at 0.19 to 0.28 ns, so no repair saw them.
# Those drivers take the SLVT cell of the same footprint, which leaves every
# wire as it is. A partition's output pin that still breaks the limit gets a
# buffer at the pin, routed in place.
set block [ord::get_db_block]
set long_route [ord::microns_to_dbu 120.0]
set swapped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [[$net getWire] getLength] <= $long_route} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUFx2_ASAP7_75t_[RL]$} [[$inst getMaster] getName]]} {
      replace_cell [get_cells [$inst getName]] BUFx2_ASAP7_75t_SL
      incr swapped
    }
  }
}
puts "Slew ECO: $swapped BUFx2 drivers of long routes in SLVT"

# 5% of the limit is kept in hand, since the two timers differ by that much on
# these routes.
set pin_nets {}
set pin_limit 304.0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tog_port"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $load slew_max] > $pin_limit} {
      lappend pin_nets [sta::sta_to_db_net $net]
      break
    }
  }
}
set pin_nets [lsort -unique $pin_nets]
if {[llength $pin_nets]} {
  set routed [eco_in_place {
    foreach dbnet $pin_nets {
      foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
        }
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [$dbnet getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name pin_slew -net_name pin_slew
    }
  }]
  puts "Slew ECO: [llength $pin_nets] partition output nets buffered at the pin, $routed nets routed again"
}
if {$swapped || [llength $pin_nets]} {
  extract_and_read
  report_modes "detailed route, extracted, after the weak-driver ECO"
}

# Setup ECO on the top's own paths. In mode func the partitions' scan_in pins
# read up to 15 ps late against their budgets, while scan_en holds every scan
# flip-flop on its D input and sign-off passes them. The routed repair spent
# its rounds on them and left input paths of the edge stations 1.5 ps short in
# flat timing, so it runs once more with those pins out of its timing, for this
# repair alone.
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
  set scan_pins [get_pins u_port*/scan_in*]
  set_mode func
  set_false_path -to $scan_pins
  source $::env(ROUTED_REPAIR_TCL)
  set_mode func
  unset_path_exceptions -to $scan_pins
  extract_and_read
  report_modes "detailed route, extracted, after the setup ECO of the top's own paths"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
