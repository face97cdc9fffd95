Repairs after release 1.0: tagging at the pins, kept fails, the error queue, the bridge's reset
===============================================================================================

Four breaks of the interface specification were mended in the RTL, and both
levels were laid out three times from the mended RTL. On the first layout the
top and flat timing missed setup by about 3 ps on one new path, the top had 5
pins over the slew limit, and the partition's placed utilization was 0.5 points
over its tolerance. On the second, the top's static drop on VDD read 2.63%
against its 2%. The third puts the partition's straps back where they stood
before its core was inset, and both levels' ``--release`` runs end in
SIGNOFF PASS, with flat timing passing.

The mends
---------

Tagging at the pins. The tagger decided trust when the ``sop`` beat reached its
tag stage, which could be thousands of cycles after the beat was taken at the
block's pins while ingress was full. The spine now copies ``t``, ``sid`` and the
class of each ``sop`` beat taken at the pins into stations of their own
(``u_edge_lk<p>``, ``u_mid_lk1``, ``u_mid_lk2``), which never hold them, and the
partition looks the copy up a cycle after it arrives (``ig_look_*``). Trust,
the discard at ingress and the number follow the table as it stood on that
beat, and the TLP counts as arriving from then on. A write's commit cycle holds
the lookup, so the refusal rules and the lookups agree on the write's place.

Kept fails against the write that enters RUN. The commit now counts every fail
up to its own cycle (the noted fail of the cycle before and the verdict of its
own, taken ahead of the write) and every number taken before it.

The partition's error queue. It is a module of its own with
``NUM_STREAMS - NUM_STREAMS / 4`` entries behind an output register that passes
one event a cycle, so a failure of every stream on consecutive cycles, with a
refused write and a double-bit error beside it, is kept while the spine serves
the four ports in turn, at every ``NUM_STREAMS`` from 8 to 32.

The bridge's reset. Each half of the register bridge reads the other domain's
reset through two plain flip-flops with no asynchronous clear.

Tests
-----

The bench's ``rebind`` and ``run_entry`` runs gained the directed cases and
sweeps of the first two breaks, and ``make burst-unit`` runs the partition at
32 streams and four trackers into the spine's log at 8 to 32 streams. On
release 1.0's RTL they fail; on the mended RTL every run passes (16 of 16 at the
top, 15 of 15 at the partition):

::

    release RTL   rebind: port 1: the completion for 0xC0 taken 102 cycles before the
                  fail did not leave, though at its sop beat its stream was in RUN and
                  not failed and number 1 is within the limit 1
    release RTL   run_entry: fail against RUN entry, port 1 entry 1, fail 13 cycles after
                  the request: STREAM reads 0x59d, failed 0, frozen 0, but in either
                  order the stream fails in RUN
    release RTL   burst: FAIL, 53 checks failed, the first: err_ready high: entry 15
                  came out 0 times
    mended RTL    burst: PASS
                  burst_spine: PASS

The bench's random run with seeds 3 to 8, outside sign-off's run list, also
passes on the mended RTL; seed 3 failed on release 1.0's RTL with a trusted TLP
leaving ahead of an older posted one of its stream, from the same late tagging.

The reset change has no failing test, since a zero-delay simulation cannot split
the edge. The core reset test passes, and the crossing check lists the new
synchronizers (``u_rst_core_reg.u_sync.stage_q[0]`` on ``reg_clk``,
``u_rst_reg_core.u_sync.stage_q[0]`` on ``clk``).

Layout
------

Every run below was built in one build folder, stage by stage from the stage
that changed, at eight threads except the top's last routing stage (six).
Setup is at the slow corner in mode ``func``.

.. list-table::
   :header-rows: 1

   * - Level and change
     - Flow, extracted (ps)
     - Sign-off setup / hold (ps)
     - Worst path and cause
   * - partition, first layout of the tagging repair
     - -19.8
     - not run
     - ``eg_ready`` to ``credits_used`` behind hold cells; also -13.0 on the
       tracker's kept-mark chain, which was then split over two cycles
   * - partition, with the queue and the split chain
     - -1.9
     - -2.9 / not judged
     - 35 ``ig_data`` ends behind their hold cells
   * - partition, with a setup ECO after the hold ECO
     - +3.0
     - +3.7 / +10.5
     - signed-off slack check passes
   * - top, 40 ps port hold margin
     - -21.2
     - -8.5 / not judged
     - ``vd2_sid`` to ``u_edge_vd2`` behind the margin's hold cells
   * - top, 15 ps port hold margin
     - -8.8
     - +4.4 / +0.8
     - slack check passes
   * - top, again on the partition with its setup ECO
     - -9.4
     - -2.2 / not judged
     - ``u_mid_eg2`` to ``u_edge_eg2``, a long hop that the metal fill slowed
       after the routed repair had closed it (+1.3 ps before fill)
   * - top, the routed repair keeping 1% for fill
     - -9.0
     - -2.7 / not judged
     - ``ig3_hdr[121]`` to ``u_edge_lk3.data_q[0]``: the class is decoded from
       the header between the pins and the new look station

The flow's own worst paths on the top are the partitions' ``scan_in`` inputs in
mode ``func`` (-9.0 ps), which sign-off passes.

Sign-off
--------

The partition's whole run on its layout passed every check but the record,
since its wire length moved 3.7% (1.0818e6 um against 1.1232e6 um):

::

    SIGNOFF FAIL tog_port (not signed off): 28 passed; failed: record
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
          survivor 2 (all): tog_release_queue.sv:318 'unpick || pop' stuck at 1
          survivor 99 (control): tog_ingress.sv:194 backlog_pop inverted
          survivor 102 (control): tog_ingress.sv:191 backlog push slot inverted
          survivor 109 (control): tog_verdict.sv:264 guard_any reload bit 0 stuck at 0
    FAIL  record       fail wire_length_um: 1.0818e+06, recorded as 1.1232e+06

The wire length was recorded in a run of its own, and a run with ``--release``
followed on the same layout. It was stopped unfinished after 3502 s, with 18
checks passed and none failed (lock, size, placement, design, structure, grid,
crossings, equiv, lvs, rtl, coverage, macros, bench, parasitics, electrical,
slack, corners and routing); gatesim, drc, power, ir, mutants,
exceptions, clocks, constrained, sdc and record had not reported. Survivors 99 and 102 sit in the
lookup's backlog, which only fills when a write's commit meets ``sop`` copies on
consecutive cycles; no test drives it to two entries yet.

The top's whole run (``--record``) was stopped once its slack and electrical
checks had failed:

::

    FAIL  electrical   slew/func/SS: 5 pins over; worst rebuffer5931/A 0.4296 ns (at most 0.32),
                       u_edge_eg0.skid_q[336]$_DFF_P_/SE 0.4294 ns
    FAIL  slack        setup/func/SS: -0.002704 ns, ig3_hdr[121] to u_edge_lk3.data_q[0]; 2 of 44239 endpoints

The worst slew miss is on the scan-enable net of ``u_edge_eg0``. The flow's own
report after the routed repair already listed 3 pins over (``load_slew27253/A``
at 365.4 ps), and its repair had warned that ``rebuffer5931/A`` stood at 342 ps
with switching neighbours. The earlier top layouts were not checked for slew.

The project's own steps on the last layouts:

::

    scan shift: PASS, 8 chains, 256 bits each
    scan shift: PASS, 39 chains, 256 bits each          (chain 38: 86 flops)
    xcheck: PASS, every control output known in every cycle
    flat timing: FAIL, slow setup -3.4 ps              (u_edge_lk3.data_q[0], as the top)
    flat hold +4.1 ps; every port group within its budget in all four contexts
    check_utilization: FAIL utilization 65.5% (33602 of 51295 um2), target 63% +- 2
    check_macros, check_pins, check_layers, check_scan, check_vt: PASS (partition)

The top's floorplan checks did not run, since ``make checks`` stops at the
partition's failure. The partition's utilization rose from 64.9% with the lookup
queues (about 500 flip-flops).

Second layout
-------------

CI on the first layout failed on the top's slack check and on the top's mutant
draw (25 of 30 caught, against 26), and would have failed on the partition's
utilization. The second layout changes the following, each from its cause.

The class decode. The look stations now take ``hdr[126]`` and ``hdr[124:120]``
straight from the pins, and the class is decoded between the last station and
the partition's ``ig_look_class`` pins, a path that starts at a register. The
partition's ports and netlist are unchanged.

The partition's utilization. Its placed cells, taps and macros take 33,610 um2,
which the locked outline (52,300 um2 at most) cannot grow to hold at 63%. A
placement with the timing-driven placer's repairs left virtual put 33,561 um2
in place, since the later electrical repair inserted 4,914 buffers in their
stead, so that was dropped. The core now reaches to one row (0.27 um) inside the
die, which keeps the rails and end caps inside it: 52,039 um2, 64.6%.

The top's slew. On the first layout, and again after a routed repair that aimed
20% under the limit, the misses were two-pin nets 87 to 108 um long as placed
and 165 to 232 um as routed round the corners of the strip and spine, whose
buffering on the routed design failed to route and was taken back (20 pins over
in the router's own timer at the 20% aim, 3 at 2%). Three runs followed:

.. list-table::
   :header-rows: 1

   * - Top run
     - Change
     - Sign-off slew
     - Sign-off setup / hold (ps)
   * - 5
     - routed repair aiming 20% under the limit
     - 8 pins over, 0.3655 ns
     - +1.9 / +1.0
   * - 6
     - slew repaired on the global routes, 10% under the limit; routed repair
       at 2% again
     - 5 pins over, 0.3428 ns
     - +2.5 / +0.3
   * - 9
     - BUFx2 barred from every repair of the top
     - not judged: the flow ended at -36 ps on the edge stations' inputs
     - not run
   * - 10
     - run 6 with a weak-driver ECO after the routed repair
     - 0 pins over
     - +2.1 / +0.3
   * - 11
     - run 10 with a second routed setup repair on the top's own paths
     - 0 pins over
     - +25.0 / +0.3

In run 6 two of the misses were RVT BUFx2 drivers of 125 and 142 um routes (4.9
and 5.4 kOhm), which the router's timer read at 188 and 194 ps and sign-off at
324 and 343 ps; the third was a ``u_port0`` output net of 153 um that both read
over the limit and the routed repair could not buffer. The ECO of run 10 swaps
every RVT or LVT BUFx2 that drives a route over 120 um to the SLVT cell of the
same footprint (31 cells, no wire changes) and buffers each partition output
net still over 304 ps at its pin (3 nets, 6 nets routed again). Run 9 was
discarded and run 6's database restored. Runs 10 and 11 redid the routing stage
from it and repeated run 6 exactly up to the new steps (the same hold ECO and
repair rounds); every stage of both levels ran at eight threads.

Flat timing on run 10 missed setup by 1.5 ps on ``vd1_seq[11]`` to
``u_edge_vd1.data_q[11]``, behind five hold cells. The router's routed repair
had spent its rounds on the partitions' ``scan_in`` pins, which read up to
15 ps late against their budgets in mode ``func`` while ``scan_en`` holds every
scan flip-flop on its D input, and which sign-off passes. Run 11 repairs once
more with those pins out of the repair's timing alone. The top's own paths went
from -0.6 to +10.7 ps in the router's timer, and to +14.9 ps in its final timing
after fill, and flat timing then passes.

::

    tog_port, --release     SIGNOFF PASS tog_port: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults
                            setup +6.4 ps, hold +6.1 ps, IR 0.59%, DRC 0, coverage
                            99.47% / 98.27%, mutants 96.7% / 85%, 106.4 mW
    andover_tog, --release  SIGNOFF FAIL andover_tog (not signed off): 28 passed;
                            failed: ir, record
                            fail drop/VDD: 2.6256 % (at most 2), 18.4 mV at u_port0
                            fail excepted_endpoints: 454, recorded as 458
                            setup +25.0 ps, hold +0.3 ps, slew 0 pins over, DRC 0
                            (658 windows), coverage 99.00% / 98.01%, mutants 90% / 95%,
                            487.7 mW, port skew 22.3 ps
    flat timing             slow setup +7.6 ps, fast hold +2.5 ps; every port group
                            within its budget in all four contexts
    scan shift              PASS, 8 chains (partition); PASS, 39 chains (top)
    xcheck                  PASS, every control output known in every cycle
    make checks             check_utilization PASS 64.6% (33610 of 52039 um2);
                            macros, pins, layers, scan, vt and the top's floorplan PASS

The partition's first ``--release`` run on this layout failed only its record,
on the cell area (20,766 um2 against 20,355, 2.02%); that figure and the core
area were recorded by a run of the placement check, and the second run passed.
The top's figures were recorded by a run of its placement, routing, slack,
power, size and bench checks on run 10.

Bench cases for the mutant draws. Four cases catch four survivors of the top's
draw, each seen failing with its mutant applied: in ``errlog``, a fail and a
double-bit error side by side at port 2's first error queue entry (survivor 27,
the queue's rotate by two); in ``rebind``, untrusted TLPs of bound streams
behind the pins of ports 2 and 3 leave the stream's trusted-busy bit clear
(control 95 and 99, ``arriving_trusted`` in ``u_port3`` and ``u_port2``); in
``ecc``, port 1's payload links rewritten deep in the buffer while older links
are live (survivor 14, ``link_row`` of ``u_port1``). The top's draw then catches
27 of 30 and 19 of 20. Survivor 0 of that draw and 99 and 102 of the
partition's lie in the lookup backlog, which the register port cannot fill
past one entry.

Third layout
------------

The top's static drop on VDD on the second layout read 2.63% against its 2%
share, at the four partitions, while VSS read 1.38% and release 1.0 had read
1.51% on VDD. The top's grid over each partition holds the same vias on both
supplies (931 M6 to M7, 456 M7 to M8, 432 M8 to M9 over ``u_port0``). The only
change at the partitions' supply pins was the inset core: the partition's strap
offsets count from the core's edge, so its M5 and M6 straps had moved 0.81 um
towards the die's edge. The third layout sets the offsets to 1.11 um (M5) and
1.323 um (M6), which puts the straps 1.38 and 1.593 um from the die's edge as
before. Nothing else changed in the flow, and both levels were laid out again
at eight threads. The bench gained one case in ``purge`` (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second layout
     - Third layout
   * - partition setup / hold, sign-off (ps)
     - +6.4 / +6.1
     - +11.3 / +6.5
   * - partition IR drop, worse supply
     - 0.59%
     - 0.43%
   * - top setup / hold, sign-off (ps)
     - +25.0 / +0.3
     - +20.4 / +1.9
   * - top's own paths in the router's timer, after fill (ps)
     - +14.9
     - +18.5
   * - top IR drop, VDD / VSS
     - 2.63% / 1.38%
     - 1.57% / 1.87%
   * - flat timing, slow setup / fast hold (ps)
     - +7.6 / +2.5
     - +6.1 / +2.6
   * - partition placed utilization
     - 64.6%
     - 64.7%

The top's worst hold end is now ``scan_in[32]`` to a scan input of the register
file at the fast corner (+1.9 ps), so every other end reads more, among them
the edge station's input that read +0.3 ps on the second layout. The partitions' ``scan_in`` pins in mode ``func``
still read up to 21 ps late in the router's timer against the budget view,
which sign-off passes as before.

The ``purge`` run now holds a verified write of port 0's entry 7 at the head of
its queue, with the egress held, while its stream fails: the writes behind it
must be discarded first and counted in COUNT[5] before the egress runs again,
and the head must then leave. A release queue that forgets its pick of the N
slot ahead of H (survivor 2 of the partition's draw, ``picks_kept`` of entry 7's
posted queue) discards the head instead, and the run fails on COUNT[5]. The
partition's draw then catches 30 of 30.

::

    tog_port, --release     SIGNOFF PASS tog_port: 29 passed; not applicable: frozen,
                            antenna, rebuilt, levels, faults
                            setup +11.3 ps, hold +6.5 ps, IR 0.43% (VDD) and 0.43% (VSS),
                            DRC 0, coverage 99.47% / 98.27%, mutants 100% / 85%, 105.8 mW
    andover_tog, --release  SIGNOFF PASS andover_tog: 30 passed; not applicable: frozen,
                            antenna, rebuilt, faults
                            drop/VDD 1.5734 % (at most 2), 11 mV at load_slew30184
                            drop/VSS 1.8724 % (at most 2), 13.1 mV at u_port2
                            setup +20.4 ps, hold +1.9 ps, slew 0 pins over (0.2721 ns
                            worst), DRC 0 (658 windows), coverage 99.00% / 98.01%,
                            mutants 90% / 95%, 483.9 mW, port skew 28.2 ps
    flat timing             PASS, worst setup +6.1 ps, worst hold +2.6 ps; every port
                            group within its budget in all four contexts
    scan shift              PASS, 8 chains (partition); PASS, 39 chains (top)
    xcheck                  PASS, every control output known in every cycle
    equivalence             EQUIVALENT: partition netlist, partition and top scan netlists
    make checks             check_utilization PASS 64.7% (33661 of 52039 um2);
                            macros, pins, layers, scan, vt and the top's floorplan PASS

What is left
------------

- ``make signoff`` from a clean checkout on this layout. Both levels were
  built by ``make flow`` at c03e00a, and the runs above were made one by one on
  that build.
- The top's static drop on VSS, 1.87% against 2% at ``u_port2`` in the
  ``--release`` run. A run of the IR check without the power check on the same
  layout, which gave it other cell powers, read 1.23%.
- Survivors 99 and 102 of the partition's draw and 0 of the top's, in the
  lookup backlog, which the register port cannot fill past one entry: it gains
  an entry only when a ``sop`` is looked up in a write's commit cycle, and drains
  in any cycle without a new ``sop`` at the pins.
- Survivor 109 of the partition's draw, which shortens the busy guard after a
  TLP (4, 2, 0 in place of 4, 3, 2, 1, 0, on entry 2 of port 0). A monitor of
  that guard beside the design, run outside the tree over the 12 runs, differed
  906 times over the four ports, each after a TLP discarded at ingress and never
  after a stored one. The specification ends a TLP's arrival at its discard, so
  busy may be clear there, and no case asks for it.
- The top's hold slack, +1.9 ps at sign-off.
