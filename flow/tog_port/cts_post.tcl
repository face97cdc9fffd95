# After the tree: SRAM clocks on the register tree, then setup and hold repair

set block [ord::get_db_block]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net of the
# tree grown from its old clock net whose driver lies nearest. Sharing one leaf net
# among the SRAMs put 390 ps of wire on it. The tree is walked before any buffer is
# added, so that no SRAM buffer feeds another.
set tree_nets {}
foreach root_name [lsort -unique [lmap entry $::sram_clock_pins { lindex $entry 1 }]] {
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend tree_nets $root_name [list $net {*}[[$driver getInst] getLocation]]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![is_tree_cell $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

set sram_buffers 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance ""
  foreach candidate [dict get $tree_nets $root_name] {
    lassign $candidate net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set master [[[$best getFirstOutput] getInst] getMaster]
  set name "sram_clock_buffer_$sram_buffers"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$pin_x - [ord::microns_to_dbu 3.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  set local [odb::dbNet_create $block "${name}_out"]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $best
    } elseif {[$pin isOutputSignal]} {
      $pin connect $local
    }
  }
  $iterm connect $local
  incr sram_buffers
}
global_connect
puts "SRAM clock pins on the register tree: $sram_buffers"

# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints are read again before repair.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose
