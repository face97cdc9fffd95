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

Release 1.0 is signed off (commit 1473983, below). Since then four breaks of
the interface specification were mended in the RTL: trust, the discard at
ingress and the sequence number now follow the stream table as it stood on the
`sop` beat at the block's pins, a write that enters RUN counts every fail and
number up to its commit, the partition's error queue keeps a failure of every
stream with a refused write and a double-bit error beside it at any
`NUM_STREAMS`, and each half of the register bridge reads the other domain's
reset through plain synchronizers. Each has a test that fails on release 1.0's
RTL and passes now. Both levels were laid out again from the mended RTL
(`runs/repairs.rst`), and on the third layout both levels' whole sign-off runs
with `--release` end in SIGNOFF PASS, and flat timing and the project's own
steps pass. These were run one by one on the build of `make flow`, not by `make
signoff` from a clean checkout (below). CI takes about 48 minutes against its 30.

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

Figures name the run that gave them (records in `runs/`). Rows of release 1.0
describe its layout; rows of the mended RTL describe the third layout of
`runs/repairs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| core clock, partition, slow corner, 5% OCV | 740.7 ps | sign-off setup +5.4 ps, hold +1.2 ps at every corner in both modes; routed +2.1 ps and +2.9 ps (flow) | partition's whole sign-off run with `--release`, clean build of f492eb7, `runs/release.rst` |
| core clock, top | 740.7 ps | sign-off setup +14.6 ps, hold +4.6 ps over every corner in both modes; routed +2.4 ps and +5.5 ps (flow, against the budgeted view) | top's whole sign-off run with `--release`, clean build at 1473983, `runs/release.rst` |
| core clock, partition, mended RTL | 740.7 ps | sign-off setup +11.3 ps, hold +6.5 ps at every corner in both modes; routed +6.1 ps and +6.4 ps (flow) | partition's whole sign-off run with `--release` on the third layout, `runs/repairs.rst` |
| core clock, top, mended RTL | 740.7 ps | sign-off setup +20.4 ps, hold +1.9 ps over every corner in both modes; routed +18.5 ps on the top's own paths (flow, after fill, against the budgeted view) | top's whole sign-off run with `--release` on the third layout, `runs/repairs.rst` |
| core clock, both levels flat, mended RTL | 740.7 ps | setup +6.1 ps, hold +2.6 ps (func and shift, fast corner); every port group within its budget in all four contexts | flat timing on the third layout, `runs/repairs.rst` |
| slew, top, mended RTL | at most 0.32 ns | 0 pins over, 0.2721 ns worst | top's whole sign-off run with `--release` on the third layout |
| slew, top | at most 0.32 ns | 0.3025 ns worst, 0 pins over | top's whole sign-off run with `--release`, `runs/release.rst` |
| core clock, both levels flat | 740.7 ps | setup +8.7 ps, hold +5.5 ps (func and shift, fast corner), the top's ports against the top's own registers | flat timing of the clean build of f492eb7, `runs/release.rst` and `runs/port_budgets.rst` |
| partition port budgets, every placed context (DR-10, C-1) | each port group within its budget | every group within its budget in all four contexts, such as `eg_data` 376.6 ps and `eg_hdr` 374.9 ps against 460 ps, `ig_ready` 402.5 ps against 480 ps | flat timing's budget report, clean build of f492eb7, `runs/release.rst` |
| egress throughput, lowest port, sustained workload | at least 0.74 beats a cycle | 0.972 | bench `workload`, both levels' whole sign-off runs with `--release` on the mended RTL |
| verdict to first released beat, far ports | at most 16 cycles | 15 (13 at the northern ports) | bench `latency`, both levels' whole sign-off runs with `--release` on the mended RTL |
| partition utilization | 63% | 64.7% placed (33,661 of 52,039 um2, the core one row inside the die), within the check's 2-point tolerance | partition placement check, third layout of the mended RTL (`runs/repairs.rst`) |
| channels between partitions | at most 12 um | 11.84 um | top placement check |
| outline | partition at most 52,300 um2, top at most 319,000 um2 | 52,289 um2 and 318,671 um2 | both levels' whole sign-off runs with `--release`, goals check |
| north-edge pin order | the host bridge's list | 5,336 of 5,336 in order | top placement check |
| SLVT share of cells | at most 25% | 7.6% (partition, placed) | partition placement check, clean build of f492eb7 |
| static IR drop | 3% in all (2% top, 1% partition) | mended RTL: partition 0.43% (VDD), top 1.87% (VSS) and 1.57% (VDD); release 1.0: partition 0.52% (VDD), top 1.83% (VSS) and 1.51% (VDD) | both levels' whole sign-off runs with `--release` |
| scan | every flip-flop on a chain | 39 chains, 138,923 flip-flops, shift passes on the routed netlists. The longest chain is a partition's 3,700 (the spine's six hold 3,409 to 3,410), so a pattern takes 37.0 us of shift at 100 MHz | scan shift simulation of both routed levels, `make signoff` at f492eb7 |
| CI time | about 30 minutes | 48.0 minutes (2877 s), still over, a listed miss | CI run of b2920dd, which failed on the first layout's checks; `runs/ci_time.rst` |
| RTL coverage | 90% of lines and branches | mended RTL: partition 99.47% and 98.27%, top 99.00% and 98.01%; release 1.0: partition 99.20% and 97.8%, top 98.78% and 97.63% | both levels' whole sign-off runs with `--release` |
| testbench mutants | 85% of 30, 70% of 20 in control | mended RTL: partition draw 100% (30 of 30) and 85% (17 of 20), top draw 90% (27 of 30) and 95% (19 of 20); release 1.0: partition 100% and 90%, top 93.3% and 95%; the ECC unit test covers every single and double error of a codeword | both levels' whole sign-off runs with `--release`, `runs/repairs.rst`, `runs/ecc_unit.rst` |

## Release 1.0

Release 1.0 is commit 1473983. Its layouts were built by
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

Its top was routed with a hold ECO of 40 ps of port hold margin, which the
layout of the mended RTL no longer uses (15 ps). That script stays in
`eco/v1.0/route_post.tcl`, outside the build and CI, and runs at commit 1473983
in place of `flow/andover_tog/route_post.tcl`.

## Mended RTL

The four mends, their tests and the three layouts of the mended RTL are in
`runs/repairs.rst`. The second layout differs from the first in four ways. The
look stations take the header bits of the class from the pins, and the class is
decoded behind the last station. The partition's core reaches to one row inside
its die, since the repaired RTL no longer fits 65% of the old core and the die
may not grow. The top buffers slew on its global routes and, after its routed
repair, swaps weak drivers of long routes to SLVT and buffers partition outputs
at the pin. Its routed setup repair runs once more with the partitions'
`scan_in` pins out of its timing. The third layout puts the partition's M5 and
M6 straps back where they stood before the core was inset (their offsets count
from the core's edge), which brings the top's static drop on VDD from 2.63% to
1.57%.

Open:

- `make signoff` was not run from a clean checkout on this layout. Both levels
  were built by `make flow` at c03e00a, and the sign-off runs, flat timing and
  the project's own steps were run one by one on that build (the bench at
  9fad553, which adds one case and changes no layout input).
- The top's static drop on VSS is 1.87% against its 2% share (at `u_port2`),
  passing with little margin; VDD reads 1.57%.
- Mutant survivors without a case: 99 and 102 of the partition's draw and 0 of
  the top's lie in the lookup's backlog, which grows only in a configuration
  write's commit cycle and drains in any cycle without a new `sop` at the pins,
  while writes through the register port come about 45 cycles apart. So no case
  at the block's pins fills it past one entry (a bench that drives the
  partition's `cfg_valid` on its own would). Survivor 109 of the partition's
  draw shortens the busy guard after a TLP to two cycles; with the 12 runs
  simulated against a model of that guard, it differed only after TLPs
  discarded at ingress, whose arrival the specification ends at the discard, so
  no case asks for busy there. Survivors 15, 22 and 100 of the top's draw are
  argued in `runs/top_signoff.rst`.
- The top's hold slack is +1.9 ps at sign-off, within the limit but with
  little margin.
- The bench's runs took 36.8 s together in the top's `--release` run and 46 s
  in the partition's, which ran beside other sign-off runs, against the 40 s
  aimed at.
- CI takes about 48 minutes against the 30 aimed at (`runs/ci_time.rst`).
- The budget report's fit range for `ig_data`, `vd_seq` and `vd_sid` does not
  close, although every path meets its timing.
- Flat timing turns the layout timer's joint-input reading off
  (`tools/README.rst`); why it found joint inputs in the flat netlist and not in
  the partition's database is not known.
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
