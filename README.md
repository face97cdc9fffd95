# andover-tog

andover-tog is a PCIe IDE trusted-traffic ordering gate for the four x16 root
ports of a server processor's I/O die, in ASAP7 at 1.35 GHz. Each port's
partition stores the TLPs that the IDE engine has decrypted, lets untrusted ones
through at once, holds trusted ones until the engine's MAC verdict for their
stream and class has passed, and purges a stream whose verdict fails. The top
level `andover_tog` is a spine of register stations, the register port, the
register file and the error log. The partition `tog_port` is hardened once and
placed four times.

![routed partition](runs/pictures/tog_port_routed.png)

The design is not signed off. Its state is in `runs/`, and every open item of
sign-off is listed in `signoff/pending`.

## Targets and results

Figures name the run that gave them (records in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock, partition, slow corner, 5% OCV | 740.7 ps | setup +2.8 ps, hold +3.6 ps, both modes, all corners | sign-off slack check on the second routed partition (`runs/partition_routed.rst`) |
| core clock, top | 740.7 ps | -70.8 ps on two unbuffered scan outputs, next worst +15.5 ps (flow's own, routed) | `runs/top_routed.rst` |
| egress throughput, lowest port, sustained workload | at least 0.74 beats a cycle | 0.893 | bench `workload`, sign-off bench check |
| verdict to first released beat, far ports | at most 16 cycles | 15 (13 at the northern ports) | bench `latency`, sign-off bench check |
| partition utilization | 63% | 63.3% | partition placement check |
| channels between partitions | at most 12 um | 11.84 um | top placement check |
| north-edge pin order | the host bridge's list | 5,336 of 5,336 in order | top placement check |
| SLVT share of cells | at most 25% | 4.3% (partition) | partition placement check |
| static IR drop | 3% in all (2% top, 1% partition) | top 0.78% VDD, 0.79% VSS; partition not measured | `runs/top_routed.rst` |
| testbench mutants | 85% of 30, 70% of 20 in control | 93% (28 of 30) and 95% (19 of 20) | sign-off mutant check |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, sizes and
  margins.
- `doc/interface.rst`: every port and register, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `runs/`: the table of runs and a record of each run that decided something.

## Building

The flow needs the sign-off command `signoff`, OpenROAD-flow-scripts with its
ASAP7 platform, Verilator, Yosys and OpenROAD, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and
equivalence, with their versions and the step each one runs.

    make bench           # the testbench at both levels, through sign-off
    make place-tog_port  # synthesis, floorplan and placement of the partition
    make place-andover_tog
    make checks          # the project's own floorplan and scan checks
    make early           # sign-off's early checks on both placed levels
    make model           # the protocol models (outside CI; needs rumur)

The test command, which CI runs, is `make ci`.
