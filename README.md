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

The partition's whole sign-off run at 853862c, with its boundary registers
beside their pins and port budgets by intent, ends in SIGNOFF PASS. The top's
whole run on that build is not complete: run side by side with the partition's,
it ran out of memory after 14 of its checks had passed (slack, electrical,
equivalence and the RTL check among them). Of the rest, run alone, gate-level
simulation, power, LVS, IR drop and routing pass, and clocks, constraints, DRC,
the goals, bench, coverage and mutants have not run to the end on this build. Flat timing of the two together puts every
partition port group within its budget in all four contexts, but misses hold at
the top's edge ingress stations by 13.6 ps and setup on one path inside
`u_port2` by 3.5 ps, so the design is not signed off: both misses stand in
`signoff/pending` and in the table below, with their causes in
`runs/port_budgets.rst`. `make signoff` is the project's sign-off command. Its
steps were run one by one on that build; a run of the whole target from a clean
checkout, and release 1.0, are still to come.

The tools that synthesize, place and route, simulate and check equivalence,
with their versions and the step each one runs, are listed in
`tools/README.rst`.

## RTL freeze

The RTL is frozen at commit 89b7483, which brings the verdict tracker and the
release scheduler in line with the protocol models, on top of the kit-gate reset
bypass of 594037f. From here on the RTL changes only for a reason that a report,
a review finding or a failing test gives, and coverage is measured in CI.

One change followed the freeze: the top's scan ports widened from 36 to 39 bits
at 556aa78 (merged at 5f344c9), so that the spine's `clk` flip-flops take six chains of about 3,410
instead of three of about 6,820, below the partitions' 3,700 (the shift time of
every pattern halves). Nothing else in the RTL changed.

## Targets and results

Figures name the run that gave them (records in `runs/`).

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock, partition, slow corner, 5% OCV | 740.7 ps | sign-off setup +5.4 ps, hold +1.2 ps at every corner in both modes; routed +2.1 ps and +2.9 ps (flow) | partition's whole sign-off run at 853862c, run record `runs/port_budgets.rst` |
| core clock, top | 740.7 ps | sign-off setup +14.6 ps, hold +4.6 ps over every corner in both modes (slack check 45 of 45 in the incomplete run); routed +2.4 ps and +5.5 ps (flow, against the budgeted view) | top's incomplete sign-off run at 853862c |
| slew, top | at most 0.32 ns | electrical check passes, 13 of 13 (slew figure not read) | top's incomplete sign-off run at 853862c |
| core clock, both levels flat | 740.7 ps | setup -3.5 ps (one path inside `u_port2`), hold -13.6 ps (func, fast) and -0.6 ps (shift) at the top's edge ingress stations, a listed miss | flat timing of the build of 853862c, run record `runs/port_budgets.rst` |
| partition port budgets, every placed context (DR-10, C-1) | each port group within its budget | every group within its budget in all four contexts, such as `eg_data` 377.0 ps and `eg_hdr` 386.5 ps against 460 ps, `ig_ready` 402.5 ps against 480 ps | flat timing's budget report, build of 853862c, run record `runs/port_budgets.rst` |
| egress throughput, lowest port, sustained workload | at least 0.74 beats a cycle | 0.893 | bench `workload`, sign-off bench check |
| verdict to first released beat, far ports | at most 16 cycles | 15 (13 at the northern ports) | bench `latency`, sign-off bench check |
| partition utilization | 63% | 64.9% placed (91,456 cells at synthesis) | partition placement check, build of 853862c |
| channels between partitions | at most 12 um | 11.84 um | top placement check |
| outline | partition at most 52,300 um2, top at most 319,000 um2 | 52,289 um2 and 318,671 um2 | both levels' whole sign-off runs at 853862c, goals check |
| north-edge pin order | the host bridge's list | 5,336 of 5,336 in order | top placement check |
| SLVT share of cells | at most 25% | 7.6% (partition, placed) | partition placement check, build of 853862c |
| static IR drop | 3% in all (2% top, 1% partition) | partition 0.52%, top 1.83% (VSS) and 1.51% (VDD), in the run alone | both levels' whole sign-off runs at 853862c |
| scan | every flip-flop on a chain | 39 chains, 138,923 flip-flops, shift passes on the routed netlists. The longest chain is a partition's 3,700 (the spine's six hold 3,409 to 3,410), so a pattern takes 37.0 us of shift at 100 MHz | scan shift simulation of both routed levels, build of 853862c |
| CI time | about 30 minutes | 61 minutes measured before the cut; about 37 minutes estimated for the new order, not yet measured | `runs/ci_time.rst` |
| RTL coverage | 90% of lines and branches | partition 99.20% and 97.8%; top not run on this build (98.78% and 97.63% at e8eacfc) | both levels' whole sign-off runs at 853862c |
| testbench mutants | 85% of 30, 70% of 20 in control | partition draw: 100% (30 of 30) and 90% (18 of 20); top draw not run on this build (93.3% and 95% at e8eacfc, three survivors that show nothing at the ports); the ECC unit test now covers every single and double error of a codeword | both levels' whole sign-off runs at 853862c, `runs/ecc_unit.rst` |

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking, sizes and
  margins.
- `doc/interface.rst`: every port and register, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `doc/integration.rst`: notes for the integrator of the block.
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
    make handoff         # the hand-off views of the assembled block, read back
    make model           # the protocol models (outside CI; needs rumur)
    make signoff         # the project's sign-off, see below

`make signoff` is the sign-off of the project. It builds both levels from the
checkout to GDS with every ECO stage, runs `signoff run` whole on the partition
and then on the top (`SIGNOFF_FLAGS=--release` for a release), then the scan
shift through every chain, the four-state reset check, flat timing with its
verdict and the strict budget report, and the floorplan and scan checks. It
exits non-zero on any failure and names each failed step. Only SIGNOFF PASS at
both levels, with those scripts passing, signs the design off.

The test command, which CI runs, is `make ci`.
