Partition, first placement
==========================

The first full-size placement of ``tog_port`` at 8 streams, with the macros in
their five columns, scan flip-flops swapped in and chains stitched, no timing
repair and no clock tree. Timing is at the slow corner with estimated
parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - 229.1 x 214.1
     - 62.7%
     - -272.4
     - -28.7
     - 913

By unit, the worst slack was -128 ps in the verdict tracker (386 endpoints),
-90 ps in the release scheduler (284), -83 ps in the payload buffer (158), -37 ps
in the header and link store (75) and -10 ps in the tagger (6).

The worst paths, and the cause of each:

.. code-block:: text

   -272.4  rst_n -> eg_valid                 egress valid gated by the reset input
   -258.6  rst_n -> ig_ready                 ingress ready gated by the reset input
   -202.6  u_payload ... mem_wdata -> scan_out[7]   chain end far from its pin
   -128.2  err_ready -> u_verdict.fifo_count  the error queue pops in the cycle err_ready arrives
    -90    u_release.u_engine.pr_entry -> itself   next entry read from the 512 x 9 link array
    -83    u_payload.read_3_bank -> pr_dbe   bank mux, syndrome and decision in one cycle
    -64    u_release.u_arbiter.grant_queue -> held counts   head mux and stream compare
    -65    rst_n -> 26,000 synchronous resets  450 ps input budget leaves 265 ps for the fan-out

Two outputs combined a flip-flop with the reset input, so a path ran from one
450 ps port budget to another and could never fit the period. Synthesis saw the
same paths, judged the clock out of reach and relaxed every path of the clock,
so the internal slacks of this run say little.

The fixes that followed: every output straight from a flip-flop, the error
queue's ready registered, syndromes formed on the way into the capture register,
the stream of a grant decoded from the queue index, and the reset input given a
150 ps budget, since the top retimes it in a register beside the pin. The six
floorplan and scan checks passed (utilization 62.7%, twelve macros R0 with 6 um
channels, 1,334 link pins in order, nothing above M6, 26,030 scan flip-flops in
chains of 3,253 and 3,254, SLVT 10.5%), and each failed once on an edited
layout.
