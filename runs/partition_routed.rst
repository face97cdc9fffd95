Partition, first routed layout
==============================

``tog_port`` at 8 streams, from the RTL of the first complete bench pass (86,240
cells at synthesis), taken through the clock tree, routing, GDS and timing
views. Timing is the flow's own at each stage and sign-off's on the routed
layout, at the slow corner in mode ``func`` unless noted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Fast setup (ps)
     - Hold slow / fast (ps)
     - Cells
     - Utilization
   * - placement, ideal clocks
     - -366 / -79,030
     - +23.7
     - +0.2 / -5.0
     - 96,236 + 9,131 taps
     - 63.3%
   * - after the tree
     - -130 / -3,815
     - +4.0
     - +10.4 / +3.8
     - 105,644
     - 65.4%
   * - global route
     - -103 / -6,418
     - +29.9
     - +15.9 / +6.3
     - 110,055
     - 66.2%
   * - detailed route, extracted
     - -71.1 / -2,867
     - +51.4
     - +6.3 / +3.5
     - 110,055
     - 66.2%

The outline is 198.0 x 264.1 um: 14,278 um2 of cells, 2,120 um2 more for the scan
flip-flops, 14,747 um2 of macros and 1,320 um2 of taps and placement buffers,
over 63% of a 195.9 um core width. The five macro columns are centred on the east
edge. The macros block M1 to M4, so each bank's 1,150 data wires cross the
columns on M6 alone unless strips are left above and below them, and global
route on the placement judged four arrangements:

.. list-table::
   :header-rows: 1

   * - Macro columns
     - Overflow (tracks)
   * - hung from the north edge
     - 1,768
   * - header column at the south edge
     - 1,111
   * - header column east-most
     - 4,439
   * - all centred
     - 418

M5 and M6 reach no cell pin, so their routing reserve was cut from 25% to 10%,
which took the overflow on the tree's database from 83 tracks to 5. The final
global route left 2 tracks over the reserve on two gcell edges, both with free
tracks, and detailed routing went from 12,398 violations to none in five
iterations. Stacked macros stand 2.16 um apart, since their lowest pin and
ground bar lie within 48 nm of the south edge and abutted macros broke M4
spacing seven times.

The clock tree is 1,530 BUFx12f buffers with the clock wires estimated on M5 and
skew bounded to 30 ps. The SRAMs' clock pins come off the net before the tree,
and each SRAM then gets its own repeater chain from the ungated tree, moved up
the tree until it matches its flip-flops. At the slow corner the flip-flops see
259 ps on average and the SRAMs lie 29 ps before to 12 ps after that, where the
first trial had the SRAMs at 416 ps against 189 ps. ``scan_en`` had been strung
through a 61-level chain of 1,941 cells and is rebuilt as a 23-level tree. Hold
was repaired in both modes at once, with 8,433 buffers at the tree (5,631 on
scan inputs) and 4,410 at global route.

Sign-off's slack and electrical checks on the routed layout
(``--only slack,electrical``):

.. code-block:: text

   FAIL  slack  setup/func/SS: -0.072 ns, eg_ready to
                u_release.u_egress.g_skid[0].u_gate.u_icg/ENA; 21 of 60517 endpoints
                output_setup/func/SS: -0.0174 ns, 18 endpoints (eg_data)
   PASS  electrical  13 of 13
   hold: all modes and corners pass, worst +3.9 ps

The input ``eg_ready`` drives the enables of the egress buffer's clock gates, and
``ig_valid`` those of the ingress skid entries. Each gate drives about 640
flip-flops, sits high in the tree and is clocked about 160 ps before them, so
after the 450 ps input budget and the gate's setup about 20 ps is left for logic.
Cloning the gates made it worse, as the enable then fans out further. The fix is
in the RTL: no input port reaches a clock-gate enable. The ``eg_data`` outputs
miss the 450 ps output budget by up to 17 ps from the output register.

Floorplan to GDS took 6.5 minutes on four threads.

Second routed layout
--------------------

The ingress skid entries now load whenever they could take a beat, so
``ig_valid`` reaches only the count and ready, and the egress output became two
entries behind a five-slot buffer, so ``eg_ready`` moves only a read pointer and
its copies. No input port reaches a clock-gate enable. The egress outputs'
budget went from 450 to 380 ps, since the top's placed hops to the egress
stations had about 100 ps to spare. The same flow then gave, from the same
outline:

.. code-block:: text

   placement, ideal clocks, before timing repair   WNS -295.2 ps  TNS -69.8 ns
   global route                                    WNS 0          TNS 0
   detailed route                                  0 violations, 0 antenna violations
   sign-off --only slack,electrical:
   PASS  slack        36 of 36 items passed
         setup_slack_ns=0.002834 hold_slack_ns=0.003591
   FAIL  electrical   port_buffers: scan_out[0], scan_out[1] meet logic with no buffer

Timing repair runs after the tree, so the placement figure is the unrepaired
netlist's, dominated as before by the read-select register that fans out to 576
syndrome muxes. The sign-off timing of the routed partition meets in both modes
at every corner. Two chain ends reach their scan outputs with no buffer, which
the electrical check fails; the stitch must end each chain on a buffer.
