# Timing view of one corner and the abstract LEF, from the routed partition or an
# earlier stage

# One corner a session, so that no view takes another corner's clock-to-output.
# The constraints are read without their driving cells, which the view would
# otherwise add to every arc from the clock port.
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set corner $::env(CORNERS)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

proc load_parasitics {stage} {
  if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    read_spef $::env(RESULTS_DIR)/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}

# The port budgets need the tree's arrivals, so parasitics come before the SDC,
# and again after it, since a load that the SDC sets later is timed right only
# once the parasitics are read anew.
load_parasitics $stage
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
load_parasitics $stage

write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
