# tog_port: one port's partition of andover-tog, placed four times
kind = "block"
kit = "asap7"
cells = 140000                  # ceiling: twice the planned 70,000

[limits]
ir_drop_pct = 1.0               # the partition's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram_256x64 = 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407              # 1.35 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"
max = 52300                     # 198.0 x 264.1 um, the outline that 63% utilization gives at the frozen RTL
