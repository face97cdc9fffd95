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

# Partition budgets: the top's stations get the rest of the period for the wire
# to the partition's pins. The top retimes the reset beside its pin, and the scan
# ports cross the die to the south edge with no station.
[[timing.port]]
name = ["eg_valid", "eg_sop", "eg_eop", "eg_t", "eg_sid*", "eg_hdr*", "eg_data*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ig_*", "eg_*", "vd_*", "cfg_*", "st_*", "err_*", "cnt_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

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
