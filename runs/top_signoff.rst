Top: slew ECO, port hold margin and whole sign-off runs
=======================================================

The top's first whole sign-off run on the new grid left two things open: six
slew pins, and the DRC, which had never run whole. Flat timing also missed hold
by a few picoseconds. This record covers the run that settled the DRC, the slew
ECO and the port hold margin that closed the rest, two bench cases for the last
survivors of the partition's mutant draw, and the whole run on the resulting
layout, which ends in SIGNOFF PASS.

Whole run on the grid layout
----------------------------

``signoff run signoff/andover_tog.toml -j 12 --record`` on the layout of the CI
build at e236247 (commit dfa589c) took 77 minutes, beside the slew ECO's trials
at three threads. It
ended in SIGNOFF FAIL with 27 checks passed, electrical open and drc failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 45 of 45 items; setup +24.3 ps, hold +2.1 ps
   * - electrical
     - open, the listed slew misses: 6 pins over 0.32 ns at the slow corner,
       worst 0.400 ns at ``rebuffer13505/A``, and 2 at the typical and fast
       corners
   * - drc
     - no violation: 258 rules on 658 of the die's 3,286 windows. It failed only
       because the pending row that expected markers had nothing under it.
   * - ir
     - 1.91% on VDD and 1.83% on VSS, against 2%
   * - power
     - 473.6 mW, sustained workload, typical corner
   * - clocks
     - port skew 11.5 ps against 37.0 ps
   * - every other check
     - pass (bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
       placement, macros, grid, routing, lvs, parasitics, corners, sdc,
       constrained, exceptions, size, design, lock, levels, goals)

The deck leaves 348,657 markers in 15 rules that stock blocks break too, and
does not judge them. The largest are V5.M6.AUX.2 (91,997), V4.M5.AUX.2
(84,806), V7.M8.AUX.2 (62,895) and V2.M3.AUX.2 (40,112). V7.M8.AUX.2 marks
every V7 on the horizontal M8, the grid's cuts included, as V5.M6.AUX.2 does on
M6; sign-off leaves both unjudged, so no stand-in check is needed for them.

Slew ECO
--------

Six repair buffers drive nets that the detailed route took round the crowded
corners where the spine meets the north strip. The worst, from
``rebuffer13503`` in the strip to ``rebuffer13505``, runs 234 um against 114 um
straight. No repair before routing sees these detours, and the flow's own
report of the routed top showed 16 pins over the limit (423 ps at worst), so it
reads the slews a little worse than sign-off does.

Three repairs were tried on the routed and extracted top:

.. list-table::
   :header-rows: 1

   * - Repair
     - Cells
     - Slew pins left
     - Setup (ps)
   * - buffering and sizing on the extracted routes, 10% slew margin, with the
       router's crosstalk cures on
     - 390 buffers (292 nets counted for crosstalk)
     - not routed, stopped
     - -17.4 before routing
   * - the same with the crosstalk cures off and a 2% slew margin
     - 18 buffers, 3 resized
     - 8 (392 ps), the new nets detoured too
     - -74.7
   * - the router's own repair on extracted routes, in rounds that route and
       extract again and undo a round that loses setup, hold or the route
     - 21 buffers, 1 hold cell and 10 resized, in two rounds
     - 0
     - +10.6

The third became the slew ECO of the top's routing hook, after the hold ECO
(the README in ``tools/`` names the repair). On the layout with it, sign-off's
slack and electrical checks passed every item (setup +25.9 ps, hold +2.1 ps).

Port hold in flat timing
------------------------

Flat timing of the routed levels missed hold by 3.9 ps (func) and 6.3 ps
(shift) at the fast corner. The earlier record put these misses inside the
partitions ("The top's grid against the DRC deck, and the routed levels on the
frozen RTL", section Flow and flat timing).
They are at the top's input ports: ``scan_in[32]`` into
``u_regfile.trusted_busy_q[11]`` and ``ig0_data[123]`` into its edge station.
Input delays count from the mean clock arrival at the registers. Flat, that mean
takes in the partitions' 118,428 registers, which the fast corner clocks about
13 ps before the top's flops, so the ports' reference moves from 266.2 ps to
255.1 ps and their hold loses 11 ps. The top alone still met them by 4.9 and
10.7 ps.

The top's hold ECO now gives the 17 registers that input ports feed within
12 ps of hold 12 ps more hold uncertainty, and repairs to a margin just under
zero. With a margin of 0 or 2 ps the repair also padded ends that met hold
already (601 and 734 hold cells, where 63 and 80 had cleared the misses); just
under zero it placed 17. The slew ECO then added 22 buffers and resized 9 cells
in three rounds. Against the grid layout the top has 39 more cells (88,512
without fill, taps and decaps).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Grid layout
     - Slew ECO
     - Slew ECO and port margin
   * - top, flow, setup (slow)
     - +10.3
     - +10.6
     - +10.7
   * - top, flow, hold (fast)
     - +2.3
     - +2.3
     - +2.3
   * - top, flow, slew pins over the limit
     - 16
     - 0
     - 0
   * - top, router violations
     - 0
     - 0
     - 0
   * - flat, setup (slow)
     - +7.8
     - +7.8
     - +7.8
   * - flat, hold, ``func`` (fast)
     - -3.9
     - -3.9
     - +2.1
   * - flat, hold, ``shift`` (fast)
     - -6.3
     - -6.3
     - +0.8

The port budgets of the partition (DR-10) are unchanged: ``eg_data`` 505.1 ps,
``eg_hdr`` 468.9 ps and ``eg_t`` 415.8 ps outside ``u_port3`` against 380 ps, and
``ig_ready`` 475.9 ps outside ``u_port0`` against 460 ps. They stay listed as
misses.

These builds ran the routing stage again from the CI build's global route at
eight threads, as CI does. CI from an empty build at fca10db then gave the same
DEF for both levels, byte for byte, and passed in 61 minutes on this machine,
against the 30 minutes asked for.

Bench cases for the last survivors
----------------------------------

Two mutants of the partition's own draw had survived the frozen bench, and two
cases on port 0 now catch them:

* The verification bit of queue 11's third slot stuck at 0. In the mutated
  netlist this bit only feeds the release condition, so a verified TLP moving
  up the queue is held back one cycle and never marked for discard. The case
  ``queue_drain`` (run ``onebeat``) holds sixteen one-beat completions of one
  stream, passes them at once with the egress ready and no other traffic, and
  requires them to leave at the queue's rate of one TLP every two cycles (at
  most 30 cycles from first to last). The design takes 28 cycles and the mutant
  36.
* The busy guard of a trusted stream held in reset. The case
  ``entry_after_eop`` (run ``run_entry``) holds back a trusted write's last beat
  while its stream leaves ``RUN``, and aims a write to enter ``RUN`` at the one
  cycle between the TLP's enqueue and its report as stored, which only the guard
  covers. The write must be refused and the TLP purged. The mutant takes the
  write and releases the TLP.

Each case was seen to fail on its mutation, applied by hand to ``u_port0``, and
both benches pass without it. The aim of the second case rests on the register
path's and the ingress's latencies, which the specification does not fix, so a
change there can leave the case passing on good RTL without catching the
mutant. The two cases add 541 cycles; the twelve runs took 36.0 s in the
partition's run below, with the machine loaded.

``signoff run signoff/tog_port.toml --only bench,coverage,mutants -j 3``:
bench 15 of 15, coverage 99.20% of lines and 97.8% of branches, mutants 100%
(30 of 30) and 90% (18 of 20) in control. The two control survivors change
nothing that the specification fixes: a shorter guard count after a TLP
discarded at ingress (the write may then be taken or refused) and the sharing
of the payload port between the read and discard engines, for which the
specification gives no rate.

Whole run on the final layout
-----------------------------

``signoff run signoff/andover_tog.toml -j 12 --record`` at commit e8eacfc (the
slew ECO, the port hold margin and the new bench cases) took 76 minutes beside
the partition's bench run at three jobs. It ended in SIGNOFF PASS: 29 checks
passed, and frozen, antenna, rebuilt, faults and record have nothing to judge.
Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +24.2 ps
   * - hold slack, fast corner
     - +2.1 ps
   * - worst slew, slow corner
     - 0.297 ns at ``load_slew28217/A``, against 0.32 ns
   * - clock latency / skew / port skew, slow corner
     - 423 ps / 30 ps / 11.5 ps (port skew at most 37.0 ps)
   * - static IR drop
     - 1.91% on VDD (13.4 mV), 1.83% on VSS, against 2%
   * - power, sustained workload, typical corner
     - 473.6 mW, of which 413.5 mW in the four partitions
   * - DRC
     - 0 violations in 658 of 3,286 windows; 348,955 markers in the 15 rules that
       stock blocks break too
   * - routing
     - 0 opens, shorts and rule violations on 94,252 signal nets
   * - coverage, at the top
     - 98.78% of lines, 97.63% of branches
   * - mutants, the top's draw
     - 93.3% (28 of 30) and 95% (19 of 20) in control
   * - bench
     - 16 of 16, 37.9 s for the twelve runs

The top's own draw plants its mutants anywhere, partitions included, and three
of them survive the bench. They were already in the draw of the first run on
the grid layout. Each was applied by hand to the RTL and run through all twelve
bench runs:

* The weight-3 term of a payload ECC decoder in ``u_port2`` stuck at 0. The
  term covers single-bit errors in bits 52 to 55 of a beat's second 64-bit
  word, which the mutant reports as double-bit errors. The specification wants
  them corrected and counted, but the error injection register flips only bit 0,
  or bits 0 and 1, of the first word, so no input at the ports can put an error
  there. A case that flipped the bit inside the SRAM caught the mutant and passed
  on the RTL, but sign-off's bench check refuses a bench that reaches inside the
  design, so it was not kept. This is a gap in what the ports can test: the
  correction of every bit position other than the first word's bits 0 and 1 is
  verified only by the decoder's structure, not by the bench.
* The write enable of one payload SRAM in ``u_port0`` held on. Every read of the
  bank then also writes the bank's last write data into the entry being read.
  That entry is freed by the read and cannot be written again for two cycles,
  and every entry is written before it is read and read once, so the stray write
  is always overwritten before anything can read it. All twelve runs pass with
  the same cycle counts, and no port can show the fault.
* ``u_port3``'s release target tied to 0 (control). A descriptor that enters an
  empty queue then goes through the link store and a refill instead of straight
  into the queue, a few cycles later. The specification bounds the time from a
  verdict to the first beat of a held TLP (16 cycles), which the mutant keeps,
  and gives no time from a TLP's arrival to its release, so this behaviour is
  free.

The picture of the routed top in ``runs/pictures`` is drawn from this layout's
DEF at 0.35 um a pixel. The ECO's cells are too few to show at that scale.
