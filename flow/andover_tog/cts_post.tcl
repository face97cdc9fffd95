# After the tree: port budgets on the tree, setup and hold repair in both modes

# Port budgets count from the mean clock arrival once the tree is built, so the
# constraints of both modes are read again before repair.
set ::clock_tree_built 1
source [file join $::env(TOP_FLOW_DIR) modes.tcl]
source [file join $::env(TOP_FLOW_DIR) reports.tcl]
estimate_parasitics -placement
report_clock_arrivals "tree as built"
report_modes "tree as built"

repair_timing_helper -setup

# The buffer trees of scan_en and test_mode stay as placement repair built them.
# Both nets are held constant in every mode, so this repair sees no slew on them
# and would shrink their buffers to the hold cells, which left 116 pins of those
# trees over the slew limit at sign-off.
proc test_tree_buffers {} {
  set buffers {}
  set nets {}
  foreach name {scan_en test_mode} {
    lappend nets [[[ord::get_db_block] findBTerm $name] getNet]
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $buffers
}
set test_buffers [test_tree_buffers]
puts "test net buffers kept as sized: [llength $test_buffers]"
foreach inst $test_buffers {
  $inst setDoNotTouch 1
}

# Every input port bit misses hold by about 55 ps behind the tree, which took
# 16,500 BUFx2 and did not close. The hold buffers HB1xp67 to HB4xp67, which
# the thin-cell bar takes out, are freed for this repair alone: setup repair
# took them for repeaters on long wires. Their count passes the default cap of
# 20% of the cells.
set hold_cells [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 60
set_dont_use $hold_cells
foreach inst $test_buffers {
  $inst setDoNotTouch 0
}
source [file join $::env(TOP_FLOW_DIR) regions.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_modes "tree, repaired"
report_clock_arrivals "tree, repaired"
