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

[[allow]]
what = "unread_input"
names = [
  "reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]",
  "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
  "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]",
  "reg_wdata[30]", "reg_wdata[31]"
]
reason = "addresses are word aligned, and no writable register field lies above bit 11, so the held bits that nothing reads are dropped in synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its two two-flop synchronizers, one in its own clock domain that the pin clears, and one of plain flops in the other domain, where the register bridge keeps running and reads the reset as data"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_bridge.acknowledge_q", "u_regfile.irq_q"]
reason = "the register port's request and acknowledge levels and the interrupt, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr_q", "u_bridge.hold_wdata_q", "u_bridge.hold_we_q"]
to = ["u_bridge.acc_addr_q", "u_bridge.acc_wdata_q", "u_bridge.acc_we_q"]
reason = "the access is held while the request is up, and the core domain takes it once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_q"]
to = ["u_bridge.reg_rdata_q"]
reason = "the read data is held while the acknowledge is up, and the register domain takes it once the synchronized acknowledge rises"
