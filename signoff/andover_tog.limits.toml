# andover_tog: the top level and spine, with four tog_port partitions
kind = "block"
kit = "asap7"
cells = 60000                   # ceiling: twice the planned 30,000 of the top's own cells

[limits]
ir_drop_pct = 2.0               # the top's share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407              # 1.35 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0                 # register port, 250 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["ig*", "eg*"]
modes = ["func"]
input_ns = [0.0, 0.300]         # the host bridge abuts the north edge
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["vd*"]
modes = ["func"]
input_ns = [0.0, 0.335]         # verdicts come from deeper in the IDE engine

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*", "reg_irq"]
modes = ["func"]
input_pct = [0.0, 50.0]         # half of the register clock's period
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_egress_beats_per_cycle"
min = 0.74                      # x16 PCIe 5.0 line rate, lowest port, sustained workload

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 16                        # verdict at the edge to first released beat, far partitions included

[[goal]]
figure = "die_area_um2"
max = 319000                    # 520.4 x 612.4 um, from the partition's outline at 63% utilization and the north-edge pins
