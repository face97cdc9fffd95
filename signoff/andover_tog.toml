include = "signoff/andover_tog.limits.toml"
design = "designs/andover_tog.json"

[files]
synth = "build/andover_tog/synth/andover_tog.v"
def = "build/andover_tog/final/andover_tog.def"
gds = "build/andover_tog/final/andover_tog.gds"

[[macro]]
name = "tog_port"
lef = "build/tog_port/views/tog_port.lef"
gds = "build/tog_port/final/tog_port.gds"
lib = { slow = "build/tog_port/views/tog_port_slow.lib", typical = "build/tog_port/views/tog_port_typical.lib", fast = "build/tog_port/views/tog_port_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/andover_tog.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/andover_tog.shift.sdc"]

# Scan ports are idle in the functional mode and keep a bound.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# In scan shift every port is timed against the tester's 10 ns clocks.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its two-flop synchronizers, one in each clock domain"
