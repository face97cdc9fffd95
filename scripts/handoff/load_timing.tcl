# A routed level at one corner with its extracted wires and one mode's constraints

# The corner's cells from the platform, and the level's own macro views
set corner $::env(CORNERS)
set cell_libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
define_corners $corner
foreach library [concat $::env([dict get $cell_libraries $corner]) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_DB)

# The port budgets need the tree's arrivals, so the wires are read before the
# SDC, and again after it for the output loads that it sets.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
