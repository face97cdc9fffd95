# andover_tog, functional mode (ps, fF)

# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock, asynchronous to clk
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# mode
# scan shift off in this mode
set_case_analysis 0 [get_ports scan_en]
# clock gates and reset bypass closed in this mode
set_case_analysis 0 [get_ports test_mode]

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

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# ingress and egress links; the host bridge abuts the north edge
set link_in [get_ports {ig*_valid ig*_sop ig*_eop ig*_t ig*_sid* ig*_hdr* ig*_data* eg*_ready}]
set_input_delay {*}$core -max 300 $link_in
set_input_delay {*}$core -min 0 $link_in
set link_out [get_ports {ig*_ready eg*_valid eg*_sop eg*_eop eg*_t eg*_sid* eg*_hdr* eg*_data*}]
set_output_delay {*}$core -max 300 $link_out
set_output_delay {*}$core -min 0 $link_out

# verdicts, from deeper in the IDE engine
set verdict_in [get_ports {vd*_valid vd*_pass vd*_class* vd*_sid* vd*_seq*}]
set_input_delay {*}$core -max 335 $verdict_in
set_input_delay {*}$core -min 0 $verdict_in

# register port, half of the register clock's period
set reg_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -max 2000 $reg_in
set_input_delay {*}$register -min 0 $reg_in
set reg_out [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$register -max 2000 $reg_out
set_output_delay {*}$register -min 0 $reg_out

# Scan ports are idle in this mode, and their paths run from a chain end across
# the die with no station, so they keep a short budget. Chains 0 to 37 are clk
# registers and chain 38 the reg_clk ones, so each port is timed by its chain's clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 100 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 100 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 100 [get_ports {scan_in[38]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$register -max 100 [get_ports {scan_out[38]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[38]}]

# Reset pins are asynchronous and reach only the reset synchronizers, so each
# is bounded to one core period and has no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register bridge crosses by synchronized request and acknowledge levels,
# with address, data and read data held stable while they are up, so every
# crossing is bounded to one core period and has no hold check.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
