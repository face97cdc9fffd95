Repairs after release 1.0: tagging at the pins, kept fails, the error queue, the bridge's reset
===============================================================================================

Four breaks of the interface specification were mended in the RTL, and both
levels were laid out again from the mended RTL. The partition's layout passes
every sign-off check. The top's layout and flat timing each miss setup by about
3 ps on one new path, and the partition's placed utilization is 0.5 points over
its tolerance, so this round is not signed off.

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

What is left
------------

- The class decode at the block's pins: the copy should carry the header bits
  that the class needs, so that the look station takes its pins directly, and
  the partition decodes the class.
- The scan-enable slew at ``u_edge_eg0`` after the top's routed repair.
- The partition's utilization, 0.5 points over its tolerance.
- A test that fills the lookup's backlog, for survivors 99 and 102.
- The top's whole run and a layout of one thread count.
