# Static drop on VDD and VSS of the top's grid, fed over its M9 straps

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

# A partition's timing view carries no power, so each copy draws the power
# that the layout settings give it, in milliwatts.
set partition_mw $::env(TOG_PORT_POWER_MW)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tog_port"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}] -corner slow
  }
}

# The whole die's power at the slow corner, with the partitions' own share
report_power -corner slow
puts [format "partitions: 4 x %.1f mW" $partition_mw]

set supply [lindex $::env(PWR_NETS_VOLTAGES) 1]
foreach net {VDD VSS} voltage [list $supply 0] {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -error_file $::env(REPORTS_DIR)/ir_$net.rpt
}
