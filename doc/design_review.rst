Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
read only the requirements and the plan. Each finding below came with a failing
case worked through the plan. A second review of the plan added the cases R-1 to
R-6, and the protocol models found M-1 to M-4. The last column names the test or
run that covers each finding, and its state.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One-beat TLPs at 0.74 beats a cycle ask each single-port store for 1.48
       accesses a cycle.
     - high
     - Ceiling of 0.5 stored TLPs a cycle stated; reads first, a write buffer
       with forwarding and back-pressure, empty queues skip the link store; the
       workload mix stated (2.6 beats a TLP).
     - bench ``workload`` and ``onebeat``; assertion in the stores that no macro
       sees a read and a write in one cycle
   * - DR-2
     - A queue with A (7) and B (8), mark 7, is picked again before its head
       changes and sends A twice or B unverified; masking alone gives one TLP per
       five cycles.
     - high
     - Head and next registers, pick counts, the next descriptor granted the
       cycle after, append/pop bypass.
     - pipeline model; bench ``onebeat`` (single stream, untrusted only)
   * - DR-3
     - Counters cleared at RUN entry pair new trusted TLPs with verdicts of
       untrusted ones.
     - high
     - Numbering from binding, never cleared while bound; RUN entry loads the
       mark that is ahead of the live mark and the last number.
     - bench ``run_entry``; message model
   * - DR-4
     - A pass one cycle after a fail moves the marks before the purge.
     - high
     - A fail freezes the stream in its mark-update cycle; later passes move
       only the live mark.
     - bench ``purge``
   * - DR-5
     - Leave RUN, rebind, enter RUN back to back with egress stalled lets old
       TLPs leave under the new binding.
     - high
     - Binding refused while any TLP of the stream is held, RUN entry while any
       trusted one is; busy bits; refusals logged.
     - bench ``rebind``
   * - DR-6
     - A lock-state write waiting for a TLP boundary deadlocks a full buffer; a
       purge through the release path waits for egress ready.
     - high
     - Writes apply at once; a trusted TLP still arriving is judged against the
       limit once its ``eop`` is taken; a discard engine that never waits for
       egress.
     - bench ``purge``; pipeline model
   * - DR-7
     - The spine was sized for the southern buses only.
     - high
     - Spine of about 120 um (70% of the tracks); outline re-derived.
     - top-level global route with layer use across the cut at the northern
       partitions' top edge: 73.6% on M3 and 74.3% on M5 on the first full
       pass, and detailed routing with no violations
   * - DR-8
     - The north strip was too thin for the east-west fan-out and the western
       crossover.
     - high
     - Strip of about 70 um; the western buses are reversed where they turn into
       the strip.
     - the same global route, horizontal use at both spine edges in the strip:
       47.0% and 39.9% on M2, 59.0% and 55.3% on M4
   * - DR-9
     - A verified trusted posted TLP passes an older untrusted posted TLP of its
       stream.
     - medium
     - Per-stream count and position of untrusted TLPs in the FIFO.
     - bench ``order``; reference model checks order within each stream
   * - DR-10
     - The partition budget taken from the southern context misses the northern
       ones by about 50 ps.
     - medium
     - Budgets from the worst measured placed context with a clock-arrival term.
       Where no single budget fits every context (egress data and headers,
       ingress data, reset), the budget stays where the partition meets it.
     - flat timing over all four instances and its budget report, per context;
       open: four port groups stay over budget in a northern context
       (``eg_data``, ``eg_hdr`` and ``eg_t`` outside ``u_port3``, ``ig_ready``
       outside ``u_port0``)
   * - DR-11
     - Verdicts for a non-RUN stream flood a 64-entry log in about 90 cycles.
     - medium
     - Such verdicts and corrected errors only counted; overflow counter.
     - bench ``errlog``
   * - DR-12
     - A double-bit error in a later beat of a verified TLP leaves with ``t``
       set, and the link has no poison signal.
     - medium
     - EP set for an error in the first beat; later beats leave as read; both
       fail the stream and are logged. A stated limit of the link.
     - bench ``ecc``
   * - DR-13
     - ECC correction with the wire to the west edge, and the bank address path
       with hold buffers, are tight in one cycle.
     - low
     - Address and data registered beside each bank, ECC registered beside the
       macros, one more cycle of latency.
     - first placed timing at the slow corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A stream ID bound while the engine already counts it: the gate numbers
       the next TLP 1 while the engine calls it 101, and one pass releases fifty
       unverified TLPs.
     - high
     - The gate cannot see the engine's counts. Binding is a software rule: only
       with traffic stopped, verdicts drained and the engine's counts reset,
       also after a core reset.
     - bench ``rebind`` (numbering restarts at 1 after a bind, a rebind and a
       core reset)
   * - R-2
     - Passes arriving during the purge on leaving RUN move the mark, and part
       of the purged traffic leaves.
     - high
     - A separate limit, copied from the live mark when the stream freezes, used
       for release and purge; later passes move only the live mark.
     - bench ``purge``
   * - R-3
     - The recorded untrusted FIFO position wraps while a trusted TLP waits 700
       cycles, and the TLP is held for ever.
     - high
     - The occupied-range test, with the cleared result kept in the head and
       next registers.
     - bench ``order``
   * - R-4
     - Entering RUN moves the mark back to the last number, and a pass that came
       early is lost.
     - high
     - RUN entry loads whichever is ahead of the live mark and the last number.
     - bench ``run_entry``
   * - R-5
     - A reset of one domain during a register access hangs the port or answers
       a new request with an old acknowledge.
     - high
     - Each reset synchronized into both domains; a core reset completes the
       access with data 0; after a register reset both handshake halves are
       cleared.
     - bench ``core_reset`` and ``reg_reset``
   * - R-6
     - A stream with steady untrusted traffic always has a TLP held, so it can
       never enter RUN.
     - medium
     - RUN entry refused only while trusted TLPs are held, purged or arriving;
       separate busy bits.
     - bench ``run_entry``

Protocol models
---------------

The Murphi models of the release and purge protocol found these cases as
counterexamples in the plan as it stood after both reviews.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - Stream 0x21 is bound outside RUN, a fail for 1 comes and is only
       counted, the stream enters RUN, TLP 1 arrives trusted and a pass for 2
       releases it.
     - high
     - A fail ahead of the numbers is kept until they reach it. A stream that
       enters RUN with one kept fails at once, and the failure is logged.
     - message model; bench ``run_entry``
   * - M-2
     - A stream fails, is unbound and is bound again with its state left at RUN.
       It stays frozen with limits of 0 and discards its new trusted TLPs.
     - high
     - A binding ends the freeze unless the same write leaves RUN.
     - message model; bench ``rebind``
   * - M-3
     - While a stream is failed or outside RUN its numbers run half the range
       past its mark. RUN entry keeps the mark, which now looks ahead, and the
       next trusted TLPs leave unverified.
     - high
     - Outside RUN and while failed, each mark follows the numbers of its class.
     - message model; bench ``run_entry`` with ``+wrap``, by hand only, since it
       needs 32,768 TLPs
   * - M-4
     - A verified head waits for room in the release queue with egress held, and
       the discard behind it cannot be granted, so the purge waits for egress.
     - medium
     - A queue requests the discard of its next descriptor ahead of a head that
       waits. Two or more descriptors to leave ahead of a discard still hold it.
     - pipeline model; bench ``purge``

Closure findings
----------------

The signed-off layouts of e8eacfc left the findings below, read from their run
records, the sign-off reports and the layout pictures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The partition's port budgets do not hold in the northern contexts:
       ``eg_data`` 505.1 ps, ``eg_hdr`` 468.9 ps and ``eg_t`` 415.8 ps against
       380 ps outside ``u_port3``, ``ig_ready`` 475.9 ps against 460 ps outside
       ``u_port0``. The partition spent about 300 ps inside on the egress data,
       from registers up to 250 um from their pins.
     - high
     - Boundary registers beside their pins, one region per port group from the
       pin band. Budgets by intent: the worst context measured against a
       budgeted view of the partition plus 40 ps. The top laid out against that
       view, signed off on the real one.
     - flat timing's budget report: every group within its budget in all four
       contexts on the release build; both levels' whole sign-off runs with
       ``--release`` pass there
   * - C-2
     - The top's three ``clk`` chains hold about 6,800 flip-flops each, twice a
       partition chain, and set the shift time of every pattern.
     - high
     - Six ``clk`` chains of 3,409 to 3,410 on 39 scan ports, ``reg_clk`` on
       chain 38.
     - scan shift through all 39 chains of the routed netlists at 853862c; the
       longest chain is a partition's 3,700
   * - C-3
     - No target rebuilds every level and runs the sign-off command and the
       project's own scripts.
     - high
     - ``make signoff``.
     - ``make signoff`` from a clean checkout of f492eb7 (1668 s): the flow and
       every project step pass, and the whole runs, stopped by the flags, pass
       with ``--release`` through the same targets on that build
   * - C-4
     - ECC correction is checked from the ports on two bit positions only.
     - medium
     - A unit test of the encoder and decoder over every single and double
       error.
     - ``ecc-unit``, which fails on a decoder with one weight term changed; the
       top draw's survivor in ``u_port2``'s decoder stays listed
   * - C-5
     - Make targets named after the equivalence tool.
     - low
     - Neutral names.
     - the ``verify`` target
   * - C-6
     - With the spine's chains re-split, the hold repair after the tree shrank
       the buffers of the ``scan_en`` and ``test_mode`` trees to hold cells,
       leaving 116 pins over the slew limit.
     - medium
     - Those trees are held out of the hold repair.
     - the top's whole sign-off run with ``--release``, electrical check (13 of
       13, worst slew 0.3025 ns)
   * - C-7
     - Flat timing misses hold at the top's edge ingress stations by 13.6 ps and
       setup inside ``u_port2`` by 3.5 ps, where neither level's sign-off sees
       a miss.
     - high
     - Both were readings of the flat run. It took the partitions' registers
       into the top ports' reference and picked that register before the wires
       were read, and its timer read joint inputs on the netlist from Verilog.
       It now takes the top's own reference, as the top's sign-off does, after
       the wires, one corner a session, with each input of a gate timed alone.
     - flat timing of the clean build of f492eb7: setup +8.7 ps, hold +5.5 ps,
       every port group within its budget; the verdict script fails on the
       first reading
