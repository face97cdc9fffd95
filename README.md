# andover-tog

andover-tog is a PCIe IDE trusted-traffic ordering gate for the four x16 root
ports of a server processor's I/O die, in ASAP7 at 1.35 GHz. Each port's
partition stores the TLPs that the IDE engine has decrypted, lets untrusted ones
through at once, holds trusted ones until the engine's MAC verdict for their
stream and class has passed, and purges a stream whose verdict fails. The top
level `andover_tog` is a spine of register stations, the register port, the
register file and the error log. The partition `tog_port` is hardened once and
placed four times.

![routed top](runs/pictures/andover_tog_routed.png)

Both levels are signed off. The partition's whole sign-off run on the frozen RTL
(`runs/frozen_signoff.rst`) and the top's whole run at e8eacfc, with the slew ECO,
the port hold margin and the final testbench (`runs/top_signoff.rst`), each end
in SIGNOFF PASS, and `signoff/pending` is empty. The partition's bench, coverage
and mutant checks were run again on the final testbench and pass. The misses of the project's own checks and
of flat timing stand in the table below. The first whole sign-off runs of both
levels and the flat timing of the two together are in
`runs/first_full_pass.rst`, and the top's grid, rebuilt for the DRC deck, in
`runs/top_grid.rst`.

## RTL freeze

The RTL is frozen at commit 89b7483, which brings the verdict tracker and the
release scheduler in line with the protocol models, on top of the kit-gate reset
bypass of 594037f. From here on the RTL changes only for a reason that a report,
a review finding or a failing test gives, and coverage is measured in CI.

## Targets and results

Figures name the run that gave them (records in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock, partition, slow corner, 5% OCV | 740.7 ps | sign-off setup +8.0 ps, hold +1.5 ps at every corner in both modes; placed -13.1 ps | partition's whole sign-off run, `runs/frozen_signoff.rst` |
| core clock, top | 740.7 ps | sign-off setup +24.2 ps, hold +2.1 ps at every corner in both modes; routed +10.7 ps and +2.3 ps (flow's extracted timing); placed +24.1 ps after placement repair, ideal clocks | top's whole sign-off run at e8eacfc, `runs/top_signoff.rst` |
| slew, top | at most 0.32 ns | 0.297 ns at the slow corner | top's whole sign-off run |
| core clock, both levels flat | 740.7 ps | setup +7.8 ps; hold +2.1 ps (func) and +0.8 ps (shift) | flat timing of the final layout, `runs/top_signoff.rst` |
| partition port budgets, every placed context (DR-10) | each port group within its budget | eg_data 505.1 ps, eg_hdr 468.9 ps and eg_t 415.8 ps against 380 ps outside u_port3, ig_ready 475.9 ps against 460 ps outside u_port0, a miss; a top timed against a budgeted view of the partition came to one group 3.9 ps over, not yet signed off | flat timing's budget report of the final layout; `runs/port_budgets.rst` |
| egress throughput, lowest port, sustained workload | at least 0.74 beats a cycle | 0.893 | bench `workload`, sign-off bench check |
| verdict to first released beat, far ports | at most 16 cycles | 15 (13 at the northern ports) | bench `latency`, sign-off bench check |
| partition utilization | 63% | 64.6% placed (90,518 cells at synthesis) | partition placement check, CI build |
| channels between partitions | at most 12 um | 11.84 um | top placement check |
| north-edge pin order | the host bridge's list | 5,336 of 5,336 in order | top placement check |
| SLVT share of cells | at most 25% | 6.1% (partition, placed) | partition placement check, CI build |
| static IR drop | 3% in all (2% top, 1% partition) | partition 0.40%, top 1.91% | both levels' whole sign-off runs |
| scan | every flip-flop on a chain | 39 chains, 138,923 flip-flops, shift passes on the routed netlists. The longest chain is a partition's 3,700 (the spine's six hold 3,409 to 3,410), so a pattern takes 37.0 us of shift at 100 MHz | scan shift simulation of the routed top at 94fa4e4 |
| RTL coverage | 90% of lines and branches | partition 99.20% and 97.8%; top 98.78% and 97.63% | partition's bench run at e8eacfc; top's whole sign-off run |
| testbench mutants | 85% of 30, 70% of 20 in control | partition draw: 100% (30 of 30) and 90% (18 of 20); top draw: 93.3% (28 of 30) and 95% (19 of 20); its three survivors show nothing at the ports, one because error injection reaches only two bits | partition's bench run at e8eacfc; top's whole sign-off run, `runs/top_signoff.rst` |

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
    make flow            # both levels to their routed layouts, GDS and views
    make checks          # the project's own floorplan and scan checks
    make early           # sign-off's early checks on both placed levels
    make verify          # scan shift, reset check, netlists against the RTL
    make gates           # sign-off's layout and timing checks on both routed levels
    make flat-timing     # both levels timed flat, and the partition's budgets
    make model           # the protocol models (outside CI; needs rumur)

A whole sign-off run is `signoff run signoff/tog_port.toml`, then
`signoff run signoff/andover_tog.toml`, each after `make flow`.

The test command, which CI runs, is `make ci`.
