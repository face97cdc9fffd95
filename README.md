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

The partition `tog_port` is signed off (SIGNOFF PASS in its whole run on the
frozen RTL, `runs/frozen_signoff.rst`). The top is not: its electrical check
misses on six slew pins and its DRC has not run on the new grid. Its state is in `runs/`,
and every open item of sign-off is listed in `signoff/pending`; the misses of
the project's own checks stand in the table below. The first whole sign-off runs of both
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
| core clock, top | 740.7 ps | routed setup +10.3 ps, hold +2.3 ps (flow's extracted timing); sign-off slack passes at every corner in both modes | CI build at e236247, `runs/top_grid.rst`; top's whole sign-off run |
| core clock, both levels flat | 740.7 ps | setup +7.8 ps; hold -3.9 ps (func) and -6.3 ps (shift) inside the partitions, a miss | flat timing, CI build at e236247 |
| partition port budgets, every placed context (DR-10) | each port group within its budget | eg_data 505.5 ps, eg_hdr 468.9 ps and eg_t 415.7 ps against 380 ps outside u_port3, ig_ready 476.3 ps against 460 ps outside u_port0, a miss | flat timing's budget report, CI build at e236247 |
| egress throughput, lowest port, sustained workload | at least 0.74 beats a cycle | 0.893 | bench `workload`, sign-off bench check |
| verdict to first released beat, far ports | at most 16 cycles | 15 (13 at the northern ports) | bench `latency`, sign-off bench check |
| partition utilization | 63% | 64.6% placed (90,518 cells at synthesis) | partition placement check, CI build |
| channels between partitions | at most 12 um | 11.84 um | top placement check |
| north-edge pin order | the host bridge's list | 5,336 of 5,336 in order | top placement check |
| SLVT share of cells | at most 25% | 6.1% (partition, placed) | partition placement check, CI build |
| static IR drop | 3% in all (2% top, 1% partition) | partition 0.40%; the top passes sign-off's drop check | partition's whole sign-off run; top's layout checks, `runs/frozen_signoff.rst` |
| scan | every flip-flop on a chain | 36 chains, 138,923 flip-flops, shift passes on the routed netlists | scan shift simulation, CI build |
| RTL coverage | 90% of lines and branches | 99.20% and 97.8% | partition's whole sign-off run |
| testbench mutants | 85% of 30, 70% of 20 in control | partition draw: 93.3% (28 of 30) and 90% (18 of 20); top draw: 93.3% (28 of 30) and 95% (19 of 20) | sign-off mutant checks on the frozen RTL, `runs/frozen_signoff.rst` |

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
