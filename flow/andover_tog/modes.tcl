# Both modes: func on the slow and fast corners, and shift with its own two
# scenes, so that repairs and reports hold both. Once the tree is built the port
# budgets follow it and the clocks are propagated.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}

# The first named mode takes the place of the one that the stage loaded.
read_sdc -mode func $::env(LEVEL_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
foreach mode {shift func} {
  set_mode $mode
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
