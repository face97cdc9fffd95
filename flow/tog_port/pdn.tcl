# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells, with the M6 straps as supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The offsets count from the core's edge, one row (0.27 um) inside the die, and
# put the straps 1.38 um (M5) and 1.593 um (M6) from the die's edge. With both
# 0.81 um nearer the edge the top's static drop on VDD at the partitions rose
# from 1.6% to 2.6% (the run record of the repairs, second layout).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.11
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.323
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply bars meet the M5 straps that cross them
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid srams -layers {M4 M5}
