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

Release 1.0 is signed off. From a clean checkout, `make signoff` rebuilt both
levels to GDS and its own steps all passed (scan shift through all 39 chains,
the four-state reset check, flat timing with setup +8.7 ps and hold +5.5 ps,
every partition port group within its budget in all four contexts, and the
floorplan and scan checks). The whole sign-off runs with `--release` end in
SIGNOFF PASS at both levels on that build: the partition at f492eb7 and the top
at 1473983, which differ only in documents and the top's recorded figures.
Flat timing's two earlier misses were readings of the flat run, not of the
layout (`runs/port_budgets.rst`). `make signoff` is the project's sign-off
command, `make handoff` builds the integrator's views, and `runs/release.rst`
records the release run. CI still takes about 59 minutes against its 30, and
the open points are listed under Release 1.0 below.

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
| core clock, partition, slow corner, 5% OCV | 740.7 ps | sign-off setup +5.4 ps, hold +1.2 ps at every corner in both modes; routed +2.1 ps and +2.9 ps (flow) | partition's whole sign-off run with `--release`, clean build of f492eb7, `runs/release.rst` |
| core clock, top | 740.7 ps | sign-off setup +14.6 ps, hold +4.6 ps over every corner in both modes; routed +2.4 ps and +5.5 ps (flow, against the budgeted view) | top's whole sign-off run with `--release`, clean build at 1473983, `runs/release.rst` |
| slew, top | at most 0.32 ns | 0.3025 ns worst, 0 pins over | top's whole sign-off run with `--release`, `runs/release.rst` |
| core clock, both levels flat | 740.7 ps | setup +8.7 ps, hold +5.5 ps (func and shift, fast corner), the top's ports against the top's own registers | flat timing of the clean build of f492eb7, `runs/release.rst` and `runs/port_budgets.rst` |
| partition port budgets, every placed context (DR-10, C-1) | each port group within its budget | every group within its budget in all four contexts, such as `eg_data` 376.6 ps and `eg_hdr` 374.9 ps against 460 ps, `ig_ready` 402.5 ps against 480 ps | flat timing's budget report, clean build of f492eb7, `runs/release.rst` |
| egress throughput, lowest port, sustained workload | at least 0.74 beats a cycle | 0.893 | bench `workload`, sign-off bench check |
| verdict to first released beat, far ports | at most 16 cycles | 15 (13 at the northern ports) | bench `latency`, sign-off bench check |
| partition utilization | 63% | 64.9% placed (91,456 cells at synthesis) | partition placement check, clean build of f492eb7 |
| channels between partitions | at most 12 um | 11.84 um | top placement check |
| outline | partition at most 52,300 um2, top at most 319,000 um2 | 52,289 um2 and 318,671 um2 | both levels' whole sign-off runs with `--release`, goals check |
| north-edge pin order | the host bridge's list | 5,336 of 5,336 in order | top placement check |
| SLVT share of cells | at most 25% | 7.6% (partition, placed) | partition placement check, clean build of f492eb7 |
| static IR drop | 3% in all (2% top, 1% partition) | partition 0.52% (VDD), top 1.83% (VSS) and 1.51% (VDD) | both levels' whole sign-off runs with `--release` |
| scan | every flip-flop on a chain | 39 chains, 138,923 flip-flops, shift passes on the routed netlists. The longest chain is a partition's 3,700 (the spine's six hold 3,409 to 3,410), so a pattern takes 37.0 us of shift at 100 MHz | scan shift simulation of both routed levels, `make signoff` at f492eb7 |
| CI time | about 30 minutes | 58.8 minutes (3527 s) for the new order, against 61 before; still over, a listed miss | CI run of the landing of f942e68, `runs/ci_time.rst` |
| RTL coverage | 90% of lines and branches | partition 99.20% and 97.8%; top 98.78% and 97.63% | both levels' whole sign-off runs with `--release` |
| testbench mutants | 85% of 30, 70% of 20 in control | partition draw: 100% (30 of 30) and 90% (18 of 20); top draw: 93.3% (28 of 30) and 95% (19 of 20), three survivors that show nothing at the ports; the ECC unit test covers every single and double error of a codeword | both levels' whole sign-off runs with `--release`, `runs/ecc_unit.rst` |

## Release 1.0

Release 1.0 is commit 1473983, tagged `v1.0`. Its layouts were built by
`make signoff` from a clean checkout of f492eb7 (the commits after it change
only documents and the top's rows of `runs/signoff.csv`), and both levels' whole
sign-off runs with `--release` end in SIGNOFF PASS on that build
(`runs/release.rst`):

| Level | Verdict | Setup / hold | Other figures |
|---|---|---|---|
| `tog_port` | SIGNOFF PASS, 29 checks | +5.4 ps / +1.2 ps | IR 0.52%, coverage 99.20% and 97.8%, mutants 100% and 90%, 52,289 um2 |
| `andover_tog` | SIGNOFF PASS, 30 checks | +14.6 ps / +4.6 ps | slew 0.3025 ns, IR 1.83%, port skew 27.2 ps, 470.1 mW, coverage 98.78% and 97.63%, mutants 93.3% and 95%, 318,671 um2, DRC clean on 658 windows |
| flat | flat timing passes | +8.7 ps / +5.5 ps | every port group within its budget in all four contexts |

The `make signoff` run itself stopped its two whole runs at once, since
sign-off refuses `--release` with `--record`. The top's figures were recorded in
runs of their own, committed, and the whole runs were then made through the same
make targets on the same build. `make handoff` builds every view from that build
and its read-back checks pass (`runs/handoff.rst`).

Open at the release:

- CI takes 58.8 minutes against the 30 aimed at (`runs/ci_time.rst`).
- The budget report's fit range for `ig_data` does not close, although every
  path meets its timing (`runs/port_budgets.rst`).
- The top's hold ECO keeps 40 ps of port hold margin that flat timing no longer
  needs (about 8,500 hold cells), since it is the layout signed off.
- Flat timing turns laypnr's joint-input reading off (`tools/README.rst`); why
  it found joint inputs in the flat netlist and not in the partition's database
  is not known.
- The SRAMs have typical views only, so every figure through them is an
  estimate, and the GDS leaves them empty.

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
both levels, with those scripts passing, signs the design off. A release run
compares the main figures with `runs/signoff.csv`, and sign-off refuses
`--release` together with `--record`, so figures that moved are recorded first,
in a run of their own (`SIGNOFF_FLAGS=--record`), and committed.

The test command, which CI runs, is `make ci`.
