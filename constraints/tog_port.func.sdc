# tog_port, functional mode (ps, fF)

# core clock
create_clock -name clk -period 740.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# The SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each budget is the worst of the four placed contexts in flat timing of the
# top's layouts against a budgeted view of the partition, plus 40 ps for the
# spread between such layouts, rounded up to 10 ps. It counts from the mean
# clock arrival at that partition's own registers. The boundary registers stand
# beside their pins, so the partition's share is clock to output, the mux and
# the pin wire.

# links and verdicts from the spine stations
set link_in [get_ports {ig_look_* ig_valid ig_sop ig_eop ig_sid* ig_hdr* ig_data* eg_ready vd_*}]
set_input_delay {*}$outside -max 500 $link_in
set_input_delay {*}$outside -min 0 $link_in
set_output_delay {*}$outside -max 480 [get_ports ig_ready]
set_output_delay {*}$outside -min 0 [get_ports ig_ready]

# The egress beat leaves through one mux behind its output entries.
set_output_delay {*}$outside -max 510 [get_ports eg_valid]
set_output_delay {*}$outside -max 450 [get_ports eg_sid*]
set_output_delay {*}$outside -max 460 [get_ports {eg_sop eg_eop eg_t eg_hdr* eg_data*}]
set_output_delay {*}$outside -min 0 [get_ports {eg_valid eg_sop eg_eop eg_t eg_sid* eg_hdr* eg_data*}]

# The top retimes the core reset in a register near its partition, so the
# reset gets a short budget and the partition most of the period for its fan-out.
set_input_delay {*}$outside -max 180 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# configuration, status and error log toward the spine
set spine_in [get_ports {cfg_valid cfg_stream* cfg_value* cfg_inject cfg_inject_kind* cfg_inject_beat* err_ready}]
set_input_delay {*}$outside -max 450 $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set spine_out [get_ports {cfg_done cfg_refused st_* err_valid err_code* err_stream* err_info* err_lost cnt_*}]
set_output_delay {*}$outside -max 450 $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# Scan ports are idle in this mode, but they still carry a bound. The top
# routes them to the south edge with no station, so they get the shorter
# budget below and the top the rest.
set_input_delay {*}$outside -max 320 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
