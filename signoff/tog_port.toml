include = "signoff/tog_port.limits.toml"
design = "designs/tog_port.json"

[files]
synth = "build/tog_port/synth/tog_port.v"
def = "build/tog_port/final/tog_port.def"
gds = "build/tog_port/final/tog_port.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/tog_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tog_port.shift.sdc"]

# Partition budgets: the worst of the four placed contexts in flat timing of the
# top's layouts against a budgeted view of the partition, plus 40 ps for the
# spread between such layouts, rounded up to 10 ps. Each counts from the mean
# clock arrival at that partition's own registers.
[[timing.port]]
name = ["eg_valid"]
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["eg_sid*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["eg_sop", "eg_eop", "eg_t", "eg_hdr*", "eg_data*"]
modes = ["func"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["ig_ready"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ig_*", "eg_ready", "vd_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["ig_*", "eg_*", "vd_*", "cfg_*", "st_*", "err_*", "cnt_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.180]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

# In scan shift every port is timed against the tester's 10 ns clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"
