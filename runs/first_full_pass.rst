First full pass: scan at both levels, routing, and whole sign-off runs
=====================================================================

Both levels were taken from synthesis to GDS with every flip-flop on a scan
chain, and sign-off was run whole on each, the partition first, so that every
class of violation is known. The RTL is that of the trial netlist; the changes
that the model found are not in it.

What changed in the flow
------------------------

* Every scan port of the partition gets a buffer beside its pin. The stitch had
  joined each chain's last flip-flop straight to its scan output, and the top saw
  605 ps from the clock to the pin on the two northern chain ends.
* The top swaps its flip-flops for scan twins before the station regions are
  sized, and stitches chains 32 to 34 (20,459 ``clk`` flip-flops) and 35 (84
  ``reg_clk`` flip-flops) by place, with no chain ending on a synchronizer's first
  stage. The reset synchronizers' eight flip-flops stay off the chains.
* The top repairs hold once, after the tree. On global routes the fast corner
  read hold on the north-edge inputs about 60 ps worse than after the tree, and
  repairing it left up to 75 ps more than the extracted routes needed, which cost
  those inputs 23 ps of setup.
* A hold ECO runs on the top's routed database: it extracts the wires, pads the
  ends that miss, moves only the new cells and routes again only the nets that
  they touch.
* The partition repairs setup after detailed placement, as the top does.
* The partition's port budgets come from the flat timing of the first routed top
  where one budget fits all four contexts (see below).

Flow timing at the slow corner (setup) and the fast corner (hold), ``func`` mode,
in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - placement, repaired
     - -469 (no repair)
     - +27.8
     - -83.5
     - +46.0
   * - detailed route, extracted, setup
     - +2.8
     - +30.7
     - -70.8
     - +11.3
   * - detailed route, extracted, hold
     - +3.6
     - +5.1
     - +9.3
     - +2.5
   * - router violations
     - 0
     - 0
     - 0
     - 0

"Before" is the last landed layout (``partition_routed``, ``top_routed``), and
"after" the build with every change above. The top's hold ECO added 1,467 hold
cells and routed 2,899 nets again.

Route use at the review's cuts on the top's global routes (DR-7, DR-8): the
spine at the northern partitions' top edge 73.6% on M3 and 74.3% on M5, the strip
at the spine's west edge 47.0% on M2 and 59.0% on M4, and at its east edge 39.9%
and 55.3%. Global route left 48 gcell edges 49 tracks over the reserve, none short
of real tracks, and detailed routing ended with no violations.

Partition, whole sign-off run
-----------------------------

The run was made on the partition as routed before the port buffers were renamed
and before its placement was repaired (setup +4.0 ps at the slow corner):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR power        the parasitics do not fit the layout (instance scan_in\[1\]_buffer:A not found)
   ERROR ir           (the same)
   FAIL  parasitics   32 of 115328 loaded nets have no or partial parasitics: scan_in[1], ...
   FAIL  slack        hold/func/FF: -0.023811 ns, scan_in[4] to u_release.g_queue[13]...value[9]/SI
   FAIL  electrical   nothing fails under the pending row tog_port:electrical:port_buffers
   SIGNOFF FAIL tog_port: 21 passed; failed: mutants, power, ir, parasitics, slack, electrical

Every check of the layout, the GDS and the netlist passed: placement, macros,
grid, routing, DRC, LVS, equivalence, the RTL match, crossings, structure,
clocks, SDC, constrained and exceptions, and the bench on the final netlist from
three random starts and from all ones. Coverage was 98.98% of lines and 97.48% of
branches.

Four of the six failures had one cause. The port buffers and their nets were
named ``scan_in[4]_buffer`` and ``scan_in[4]_core``, which DEF readers take for bus
bits, so sign-off's extraction left those 32 nets without wires, timed the first
flip-flop of chain 4 with no wire (hold -23 ps), and could not match its
parasitics for power. The names now carry no brackets. The pending row for the
port buffers is gone, since the buffers cure it. Five mutants of the partition's
own draw survive (a FIFO wrap flag inverted, a verification bit of one queue stuck
at 0, a reserved-slot test, a stream guard's reset, one bit of the link-store
buffer), and they need better tests.

Top, whole sign-off run
-----------------------

The run was made on the build in the table above, with the partition's views and
GDS of that build:

.. code-block:: text

   FAIL  structure    fail unread_input: 22 unread inputs: reg_addr[0], reg_addr[1], reg_wdata[12] and 19 more
   FAIL  crossings    fail unlisted/func: 79 crossings with no [[crossing]] entry (register bridge)
                      fail reset/rst_n: rst_n reaches u_port0.rst_n, which is no flip-flop, ...
   FAIL  electrical   fail slew/func/SS: 4 pins over; worst rebuffer7873/A 0.3529 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.00824 ns, scan_in[35] to u_bridge.reg_rdata_q[18]/SI

Size, design, placement, equivalence, grid, the RTL match, macros, parasitics,
power, static drop, routing, LVS, corners, clocks, SDC, constrained and
exceptions passed, and so did the bench, coverage and the bench on the final
netlist. DRC was stopped after 223 of its 658 windows, two hours into the run, to
free the machine; those windows hold about 270,000 markers, most of them via
rules (V5.M6.AUX.2 149,196, V4.M5.AUX.2 36,862, V2.M3.AUX.2 18,357, V7.M8.AUX.2
15,339), then LIG.S.4-5 (17,064) and metal spacing on M4 and M5 (M4.S.5 8,188,
M5.S.5 5,604). The partition's own DRC passed, so these come from the top's
routing and grid, and they are not yet traced to their cause. The mutant check
did not run.

The unread inputs are the byte bits of the word-aligned address and the write
data above bit 11, which no register field holds; they are now allowed with that
reason. The bridge's crossings are now listed: its request and acknowledge levels
and the interrupt as synchronizers, the held access and the read answer as
qualified data. Scan port 35 was timed by ``clk``, although chain 35 is made of
``reg_clk`` flip-flops; it is now timed by ``reg_clk``. ``rst_n`` reached the
partitions' reset pins through the test-mode bypass, because synthesis had folded
the bypass into a gate with a consensus term that ``test_mode`` = 0 cannot cut; the
bypass is now an inverter and an AO22 of the kit. The four pins over the slew
limit are on long nets that no repair after global routing looked at. Repairing
them on the routed database (resizing within the footprint and padding hold in
one pass) left 1,060 router violations after eight rounds, and repairing them on
the global routes with 15% of each limit in hand added 4,440 buffers and cost
the north-edge inputs 57 ps of setup (routed -45.9 ps). Neither was kept, and
the slew misses stay listed.

Flat timing
-----------

Flat timing reads the top's routed netlist with each partition's routed netlist
and extracted wires at its instance, in both modes at the slow and fast corners.
On the build in the table above:

.. code-block:: text

   slow       setup    -91.0  tns   -48252.9  hold    19.0
   fast       setup    208.7  tns        0.0  hold    -2.5  tns     -55.5
   shift_slow setup   5758.4  tns        0.0  hold    19.0
   shift_fast setup   6279.5  tns        0.0  hold    -8.9  tns   -2848.7

The setup miss is ``rst_n`` through the test-mode bypass into each partition's
reset tree, timed against the pin's one-period bound: the path that the crossing
check also found, which the kit-gate bypass removes. The worst path in ``clk`` is
-14.5 ps inside ``u_port3`` (``u_verdict.g_marks[4].mark_q``), where the partition
alone has +30.7 ps. Hold inside the partitions reads up to 8.9 ps worse than in
the partition alone, on scan inputs of the release queues.

Each partition port's outside time, from the mean clock arrival at that
partition's own registers, against the partition's budget (worst bit of each
group; the northern partitions are ``u_port0`` and ``u_port3``):

.. code-block:: text

   group           dir  budget   u_port0  u_port1  u_port2  u_port3           fits  derived
   eg_data         out     380     425.0    320.9    279.5    434.0    434 -  398      435
   eg_hdr          out     380     404.4    335.1    295.7    394.2    404 -  413      405
   eg_sop          out     380     386.3    173.6    234.7    334.9    386 -  483      390
   err_valid       out     450     373.8    461.5    362.7    380.4    461 -  549      465
   ig_ready        out     460     435.6    339.5    373.9    470.3    470 -  550      475
   rst_n           in      150     157.8    169.9    165.6    155.9    170 - -151      170

On the first routed top nine groups were over budget, by up to 129 ps
(``eg_valid`` in ``u_port0``). Five of them took the derived budget, since a
budget in the fitting range also holds inside the partition: ``eg_valid`` 510,
``eg_sid`` 450, ``ig_ready`` 460, ``scan_in`` 310 and ``scan_out`` 370 ps. For the
egress data no single budget fits every context: ``eg_data`` at 470 ps left the
partition 5 to 51 ps short. Those groups keep the budgets that the partition
meets, and the six groups above stay over budget in at least one context while
flat timing meets them, because the partition has slack on those paths in that
context. Closing them needs the egress and ingress stations of the northern
partitions nearer their pins.

Scan and equivalence
--------------------

The project's own chain trace and shift simulation ran on the routed netlists of
both levels: 36 chains, 137,015 flip-flops, 256 bits through each, and every bit
came out as expected. With one flip-flop's scan input tied low in a copy of the
top's netlist, the trace reported chain 33 broken and the shift failed on chain
33. The equivalence checker proved the top's routed netlist, with the partitions
as boxes at their pins and ``scan_en`` held at 0, equal to the RTL.

RTL freeze
----------

The runs above called for two RTL changes: the reset bypass built from kit gates
(594037f) and the four protocol rules in the verdict tracker and the release
scheduler (89b7483). The RTL is frozen at 89b7483. Coverage, measured on it in
CI, is part of the checks from here on. The partition's outline stays at 198.0 x
264.1 um and the top's at 520.4 x 612.4 um, as the plan derives them from the
partition's measured area at 63% utilization.

CI build at the RTL freeze
--------------------------

A clean checkout of the frozen RTL, built by ``make ci`` at eight threads
(partition 90,518 cells at synthesis, against 86,390 before the model's rules):

.. list-table::
   :header-rows: 1

   * - Level
     - Placed, repaired
     - Routed setup (slow)
     - Routed hold (fast)
     - Router violations
   * - ``tog_port``
     - -13.1 ps
     - +2.1 ps
     - +2.1 ps
     - 0
   * - ``andover_tog``
     - +36.6 ps
     - -14.5 ps, one north-edge input
     - +2.0 ps
     - 1 (M6 spacing at ``u_port0``'s west edge)

The partition placed at 64.6% utilization with 6.1% SLVT cells. The top's hold
ECO added 3,865 hold cells and routed 6,715 nets again, and left one spacing
violation. The scan shift passed through all 36 chains (138,923 flip-flops), the
four-state reset check passed, and the partition's synthesized and routed
netlists and the top's routed netlist were proved equal to the RTL.

Sign-off's layout and timing checks on that build (``make gates``):

.. code-block:: text

   tog_port     PASS placement, grid, macros, slack (36 of 36), routing (6 of 6)
   andover_tog  PASS placement, grid, macros
                FAIL slack    setup/func/SS: -0.014412 ns, ig2_data[462] to u_edge_ig2.main_n_q[462]; 1 of 44063 endpoints
                FAIL routing  rules/Metal_Spacing/M6: 1, inst:u_port0 and net30585 at 200.212 494.800 um

Both top misses are listed in ``signoff/pending``. The constraint checks (sdc,
constrained) took over half an hour a level on the routed layouts and were
stopped; CI leaves them to the early run on the placed levels, which passed them
at both levels. ``make ci`` took about 100 minutes on a machine shared with other
runs, not the 30 that were asked for: mutants, the two levels' flows and the
gates take most of it.

Flat timing of the same build: setup +5.4 ps at the slow corner (the reset pin now
stops at the kit AO22's bypass input, +207.8 ps), hold -6.1 ps at the fast corner
in ``func`` (-93.8 ps in all) and -4.1 ps in shift, inside the partitions. Three
port groups stay over budget in a northern context: ``eg_data`` 449 ps and
``eg_hdr`` 432 ps against 380 ps, and ``scan_in`` 336 ps against 310 ps.
