# andover_tog, scan shift at 100 MHz (ps, fF)

# both clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# mode
# scan shift on in this mode
set_case_analysis 1 [get_ports scan_en]
# clock gates and reset bypass open in this mode
set_case_analysis 1 [get_ports test_mode]

# drive and load
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs inside the partitions have only a typical view, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet */fakeram_256x64]

# every port against the tester's clocks
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr* reg_wdata* reg_rst_n scan_in[38]}]
set reg_out [get_ports {reg_ack reg_rdata* reg_irq scan_out[38]}]
set_input_delay {*}$register -max 3000 $reg_in
set_input_delay {*}$register -min 0 $reg_in
set_output_delay {*}$register -max 3000 $reg_out
set_output_delay {*}$register -min 0 $reg_out
# chains 0 to 37 run on clk, chain 38 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [concat [get_ports {ig*_valid ig*_sop ig*_eop ig*_t ig*_sid* ig*_hdr* ig*_data* vd* eg*_ready rst_n scan_en test_mode}] [get_ports $core_scan_in]]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [concat [get_ports {ig*_ready eg*_valid eg*_sop eg*_eop eg*_t eg*_sid* eg*_hdr* eg*_data*}] [get_ports $core_scan_out]]
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# The tester drives both clocks, and no chain mixes them, so the register
# bridge's crossings keep a bound of one period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
