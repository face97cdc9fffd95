Integrating andover-tog
=======================

``andover_tog`` is the trusted-traffic ordering gate between the host bridge's
IDE engine and the I/O fabric of four x16 PCIe root ports. It is built in ASAP7
for a 1.35 GHz core clock and comes as one hard block, with its four ``tog_port``
partitions and their SRAMs inside. The I/O die places two instances. Each
instance has its own pins, clocks, resets, supply straps and scan chains, and the
two share nothing. What the block does at its pins is specified in Interface of
andover-tog, and how it does it in andover-tog plan. Here we collect what the die
around it has to provide.

Figures name the run record they come from. The pin and strap positions are
those of the routed layout that the top's whole sign-off run judged (Top: slew
ECO, port hold margin and whole sign-off runs, section Whole run on the final
layout), given for orientation R0 with the origin at the block's south-west
corner.

Outline and orientation
-----------------------

The die area is 520.398 x 612.360 um (318,671 um2). Across, it holds two
partitions of 198.0 um with their edge margins and the 120 um spine between
them. Up, it holds the edge margin, two partitions of 264.1 um, a 12 um channel
and the 70 um north strip, as the plan derives (andover-tog plan, Sizes). The
block uses every metal layer up to M9 over its whole outline, with signals on M2
to M7 and the supply mesh on M8 and M9. Its abstract blocks all of them, so the
die routes nothing across the block.

The host bridge abuts the north edge, and its interface fixes the order of the
5,336 link and verdict pins from west to east. In R0 the block meets it in
exactly that order. The other orientations do the following (LEF's names in
parentheses):

.. list-table::
   :header-rows: 1

   * - Orientation
     - Link and verdict pins
     - Host bridge's order
   * - R0 (N)
     - north edge, port 0 at the west end
     - kept
   * - MY (FN), mirrored about the north-south axis
     - north edge, port 3 at the west end
     - reversed
   * - MX (FS), mirrored about the east-west axis
     - south edge, port 0 at the west end
     - kept along x, with the pins facing south
   * - R180 (S)
     - south edge, port 3 at the west end
     - reversed
   * - R90, R270, MXR90 (FW), MYR90 (FE)
     - west or east edge
     - not allowed

Both instances are therefore placed in R0. MX would serve only where a host
bridge lies south of its instance, with its pins in the same west-to-east order.
A mirror about the north-south axis can never be used with this pin order, and it
would also move the register port to the east edge. A quarter turn would lay the
block's cells and wires across the kit's fixed layer directions (M1, M3, M5, M7
and M9 vertical), so the block is never rotated.

Pins
----

Every signal pin is a rectangle as wide as its layer's wire (24 nm on M4 and M5,
32 nm on M6 and M7) and 0.288 um deep from the edge. Positions are pin centres.
The abstract in the hand-off gives each one exactly.

North edge
~~~~~~~~~~

The 5,336 link and verdict pins lie on M5 every 96 nm and M7 every 256 nm, merged
west to east and centred on the edge. They run from x = 73.932 to 446.412 um,
72% of the edge. Each port takes its ingress link, its verdicts and its egress
link in turn. Within a link the fields come in the order ``valid``, ``ready``,
``sop``, ``eop``, ``t``, ``sid``, ``hdr``, ``data``, and within the verdicts
``valid``, ``pass``, ``class``, ``sid``, ``seq``, with every bus LSB first. That
is the host bridge's list, and the top's floorplan check found all 5,336 pins in
its order (Top, placement on the routed partition's views).

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - M5 / M7
     - x (um)
   * - ``ig0_*``
     - 653
     - 475 / 178
     - 73.932 to 119.436
   * - ``vd0_*``
     - 28
     - 20 / 8
     - 119.532 to 121.360
   * - ``eg0_*``
     - 653
     - 475 / 178
     - 121.452 to 166.956
   * - ``ig1_*``
     - 653
     - 475 / 178
     - 167.052 to 212.556
   * - ``vd1_*``
     - 28
     - 20 / 8
     - 212.652 to 214.544
   * - ``eg1_*``
     - 653
     - 475 / 178
     - 214.572 to 260.112
   * - ``ig2_*``
     - 653
     - 475 / 178
     - 260.172 to 305.680
   * - ``vd2_*``
     - 28
     - 21 / 7
     - 305.772 to 307.692
   * - ``eg2_*``
     - 653
     - 475 / 178
     - 307.728 to 353.292
   * - ``ig3_*``
     - 653
     - 474 / 179
     - 353.296 to 398.864
   * - ``vd3_*``
     - 28
     - 21 / 7
     - 398.892 to 400.812
   * - ``eg3_*``
     - 653
     - 475 / 178
     - 400.908 to 446.412

West edge
~~~~~~~~~

The register port enters the west channel between ``u_port1`` and ``u_port0``,
which carries it to the spine. Its 102 pins lie on M4 and M6, each on every
second track, and run from north to south in the order of the table, buses LSB
first.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - M4 / M6
     - y (um)
   * - ``reg_clk``
     - 1
     - 1 / 0
     - 275.052
   * - ``reg_rst_n``
     - 1
     - 0 / 1
     - 274.960
   * - ``reg_req``
     - 1
     - 1 / 0
     - 274.956
   * - ``reg_we``
     - 1
     - 1 / 0
     - 274.860
   * - ``reg_addr[31:0]``
     - 32
     - 18 / 14
     - 274.832 to 273.132
   * - ``reg_wdata[31:0]``
     - 32
     - 18 / 14
     - 273.040 to 271.376
   * - ``reg_ack``
     - 1
     - 1 / 0
     - 271.308
   * - ``reg_rdata[31:0]``
     - 32
     - 18 / 14
     - 271.248 to 269.580
   * - ``reg_irq``
     - 1
     - 1 / 0
     - 269.484

South edge
~~~~~~~~~~

Clock, core reset and test pins stand at the foot of the spine between
``u_port1`` and ``u_port2``, on M5 and M7, each on every fourth track, from west
to east in the order of the table. The spans are those of the signed-off layout,
which has 36 scan chains. The re-split to 39 chains (see Test) adds three pins to
each scan group. The group stays centred near x = 260.1 um and grows by about
0.6 um, so every position in it moves.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - M5 / M7
     - x (um)
   * - ``clk``
     - 1
     - 0 / 1
     - 256.016
   * - ``rst_n``
     - 1
     - 1 / 0
     - 256.140
   * - ``scan_en``
     - 1
     - 0 / 1
     - 256.272
   * - ``test_mode``
     - 1
     - 1 / 0
     - 256.332
   * - ``scan_in[35:0]``
     - 36
     - 21 / 15
     - 256.524 to 260.364
   * - ``scan_out[35:0]``
     - 36
     - 20 / 16
     - 260.368 to 264.208

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own
registers, not from its clock pin. At each corner, sign-off takes the latency of
each of the top's rising-edge registers on that clock, midway between its early
and late value, and averages them. Partitions, SRAMs and clock gates are not
counted. Each port is then timed against the register nearest that mean at
every corner. To the die, the reference edge is the edge at the block's clock
pin delayed by the block's insertion delay. An input budget of 300 ps means that
the data must reach the pin at most 300 ps after that edge, and an output budget
of 300 ps means that the block leaves the outside path 300 ps before the next
one. The minimum delays are 0, so an input must hold until the reference edge,
and an output changes no earlier than it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max / min
     - Output, max / min
   * - ``ig<p>_valid``, ``sop``, ``eop``, ``t``, ``sid``, ``hdr``, ``data`` and
       ``eg<p>_ready``
     - ``clk``
     - 300 / 0 ps
     -
   * - ``ig<p>_ready`` and ``eg<p>_valid``, ``sop``, ``eop``, ``t``, ``sid``,
       ``hdr``, ``data``
     - ``clk``
     -
     - 300 / 0 ps
   * - ``vd<p>_*``
     - ``clk``
     - 335 / 0 ps
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2.0 / 0 ns
     -
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - ``reg_clk``
     -
     - 2.0 / 0 ns
   * - ``scan_in``, ``scan_out``, idle in mode ``func``
     - the chain's clock
     - 100 / 0 ps
     - 100 / 0 ps
   * - ``rst_n``, ``reg_rst_n``
     - none
     - asynchronous
     -

The register port's 2.0 ns is half the 4.0 ns period of ``reg_clk``. Each reset
pin reaches only its synchronizers: one with asynchronous clear in its own
domain, and two plain flip-flops in the other, where the register bridge keeps
running. A reset pulse must therefore outlast one period of the other clock.
The block bounds the pin's path to its synchronizers to one core
period (740.7 ps) with no hold check, so in mode ``func`` the die owes the reset
pins no timing.
Every input was timed with a ``BUFx2_ASAP7_75t_L`` driving it and every output
with a 5 fF load. A weaker driver or a heavier load comes out of the budget. Both
clocks carry 25 ps of setup and 8 ps of hold uncertainty, with 5% OCV and 10% on
the SRAMs.

The clock tree of the signed-off top puts these mean arrivals at the port
registers, from the clocks check of the top's whole sign-off run (Release 1.0:
sign-off from a clean checkout, section Top):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - mean ``clk`` arrival, 7,963 port registers
     - 437.4 ps
     - 349.3 ps
     - 303.4 ps
   * - farthest ``clk`` port register from that mean (at most 37.0 ps)
     - 27.2 ps
     - 20.1 ps
     - 16.7 ps
   * - mean ``reg_clk`` arrival, 80 port registers
     - 169.2 ps
     - 134.9 ps
     - 117.0 ps

The die's tree should bring the clock to the flip-flops on the other side of
these ports at the reference edge, which is its delay to the block's clock pin
plus the figures above. Any skew left between the two comes out of the budget,
in setup one way and in hold the other.

Flat timing keeps this reference. It times the top's ports against the
register nearest the mean of the top's own registers, although the flat netlist
also holds the partitions' 118,428 registers, whose mean the fast corner puts
15 ps earlier. The timing models are written from the top with the partitions
as their views, so they keep the top's own reference too.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Registers
   * - ``clk``
     - 740.7 ps (1.35 GHz)
     - 10 ns (100 MHz)
     - links, verdicts, partitions, register file, error log
   * - ``reg_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)
     - the register port's half of the register bridge

Only the register bridge crosses between the two clocks. A request level goes
from ``reg_clk`` to ``clk`` through a two-flop synchronizer, an acknowledge level
comes back the same way, and the interrupt reaches ``reg_irq`` through a third
synchronizer. Address, write data and the write flag stay in ``reg_clk``
flip-flops while the request is up, and the read data stays in ``clk``
flip-flops while the acknowledge is up, so each is sampled only after its
qualifier has crossed. Every crossing is bounded to one core period with no hold
check. ``reg_clk`` can therefore run at any phase and frequency against ``clk``,
and its port budgets were closed at 250 MHz. An access takes at most 6
``reg_clk`` cycles plus 20 ``clk`` cycles (Interface of andover-tog, Register
port).

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins. Each has
a two-flop synchronizer in each clock domain, four in all. The one in the pin's
own domain is cleared by the pin, and the four flip-flops of these two are the
only ones with an asynchronous reset. The one in the other domain is two plain
flip-flops, since the register bridge's half there keeps running and reads the
other domain's reset as data. Every other flip-flop resets synchronously, so the clocks must run while a reset is held. A reset is
in effect in a domain from the moment its pin falls until the second rising edge
of that domain's clock after the pin rises. Every output is driven from a
flip-flop and shows the reset from the first rising edge of its own clock after
the pin falls. The documents set no minimum reset length. The four-state reset
check holds both pins low for 16 ``reg_clk`` cycles (64 ns) and then finds every
control output known, and it passed in the CI build at the RTL freeze (First
full pass: scan at both levels, routing, and whole sign-off runs, section CI build
at the RTL freeze).

Each reset alone acts as follows (Interface of andover-tog, Clocks and resets):

.. list-table::
   :header-rows: 1

   * - Reset
     - While it is in effect
     - Afterwards
   * - core, ``rst_n``
     - Every TLP held in the block is lost. Stream tables, marks, counters, error
       log and interrupt status return to reset, with every stream unbound.
       Every ``ig<p>_ready`` and ``eg<p>_valid`` is low and verdicts are ignored.
       The register port takes no new request, and one already accepted is
       completed with ``reg_ack`` and read data 0. A write in it may or may not
       have taken effect.
     - The first ``clk`` edge after the reset ends may carry a valid ingress
       beat or a verdict, and ``ig<p>_ready`` rises within 8 cycles. The register
       port accepts a request from the first ``reg_clk`` edge after its own view
       of the core reset ends.
   * - register, ``reg_rst_n``
     - The register port forgets any access in flight. The core keeps running
       with every stream, TLP, mark and log entry. An access that the core had
       already taken completes inside it, and its acknowledge is discarded.
       ``reg_ack`` and ``reg_irq`` are low.
     - A request on the first ``reg_clk`` edge after the reset ends is accepted,
       and it is never answered by the acknowledge of an earlier access.

Both together act as both of these. A core reset in mid-traffic cuts off a TLP
that is leaving, because ``eg<p>_valid`` falls at the next ``clk`` edge whatever
beat was due, so the fabric can see a TLP without its ``eop`` beat. The beats of
a TLP that the host bridge had begun to send are lost with it. After a core
reset every stream is unbound. Software binds a stream again only with its
traffic stopped, its verdicts drained and the IDE engine's three sub-stream
counts reset to zero, because the gate cannot see the engine's counts
(Interface of andover-tog, Stream configuration, and Design review, R-1).

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``. The top's grid has M1 and
M2 rails on every row and M5 straps of 0.12 um every 5.4 um in the spine and the
north strip. They are carried up by 0.288 um M6 straps every 10.8 um and 0.288 um
M7 straps every 21.6 um to a mesh of 1.6 um M8 and M9 straps every 10.8 um. Over
each partition, 0.288 um M7 straps every 10.8 um drop the mesh onto the
partition's M6 supply pins. Inside a partition the grid is M1 and M2 rails with
M5 and M6 straps (andover-tog plan, Floorplan).

The supply pins are the M9 straps of the mesh, 48 for each net, each 1.6 um wide
and running the full height from y = 1.071 to 611.289 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Centres, x (um)
   * - ``VSS``
     - M9
     - 48
     - 6.48 + 10.8 k, k = 0 to 47 (6.48 to 514.08)
   * - ``VDD``
     - M9
     - 48
     - 9.08 + 10.8 k, k = 0 to 47 (9.08 to 516.68)

Each ``VSS`` strap has its ``VDD`` strap 1.0 um to the east. The die's grid must
connect to every one of the 96 straps.

The plan gives the block 3% of static drop, split into 2% for the top's grid from
its feed points to the partitions' pins and 1% inside a partition, since the two
add. Both were measured with the sustained workload at the typical corner, where
the block draws 470.1 mW, 413.7 mW of it in the four partitions (Release 1.0:
sign-off from a clean checkout, section Top).

.. list-table::
   :header-rows: 1

   * - Share
     - Budget
     - Measured
     - Record
   * - top's grid, from its feed points to the partitions' pins
     - 2%
     - 1.51% on ``VDD`` (10.6 mV), 1.83% on ``VSS`` (12.8 mV)
     - Release 1.0: sign-off from a clean checkout, section Top
   * - inside a partition
     - 1%
     - 0.52% (3.65 mV)
     - Release 1.0: sign-off from a clean checkout, section Partition
   * - the two added
     - 3%
     - 2.35%
     -

Both figures assume an ideal supply at the block's own pins, since sign-off
feeds each net over its 48 M9 straps along their whole length. The drop in the
die's grid from its bumps to these straps is not in them. It comes on top of the
block's 3%, so the die's grid needs a share of its own. A die that feeds the
straps only at bump points will also see more drop inside the block than these
figures, because no strap is then ideal along its length.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in functional operation. For scan
shift both are 1, and the tester drives ``clk`` and ``reg_clk`` at 10 ns
(100 MHz). With ``test_mode`` set, every clock gate is open through its test
enable, and each reset synchronizer passes its pin straight through, so the reset
pins act at once on the flip-flops behind them. The four flip-flops of the two
synchronizers with asynchronous clear are the only ones left off the chains. No chain mixes the two clocks,
so there are no lockup latches. In shift every port is timed at 3.0 ns, input
and output, against the tester's clocks: the register port, ``reg_rst_n`` and
chain 38 against ``reg_clk``, and every other port against ``clk``.

The top has 39 chains on ``scan_in[38:0]`` and ``scan_out[38:0]``. Port ``p``'s
partition carries chains ``8p`` to ``8p+7``, the top's ``clk`` flip-flops six
balanced chains and its ``reg_clk`` flip-flops chain 38.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops in each
   * - 0 to 7, ``u_port0``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 3,699 (0, 1, 3, 4, 6), 3,700 (2, 5, 7)
   * - 8 to 15, ``u_port1``
     - ``scan_in[15:8]``, ``scan_out[15:8]``
     - ``clk``
     - 3,699 (8, 9, 11, 12, 14), 3,700 (10, 13, 15)
   * - 16 to 23, ``u_port2``
     - ``scan_in[23:16]``, ``scan_out[23:16]``
     - ``clk``
     - 3,699 (16, 17, 19, 20, 22), 3,700 (18, 21, 23)
   * - 24 to 31, ``u_port3``
     - ``scan_in[31:24]``, ``scan_out[31:24]``
     - ``clk``
     - 3,699 (24, 25, 27, 28, 30), 3,700 (26, 29, 31)
   * - 32 to 37, the top's ``clk`` flip-flops
     - ``scan_in[37:32]``, ``scan_out[37:32]``
     - ``clk``
     - 3,409 (32), 3,410 (33 to 37)
   * - 38, the top's ``reg_clk`` flip-flops
     - ``scan_in[38]``, ``scan_out[38]``
     - ``reg_clk``
     - 84

The lengths come from the scan trace of the routed netlists of both levels,
138,923 flip-flops in all, and the shift of 256 bits through every chain passes
(run record "Port budgets: boundary registers beside their pins and budgets by
intent", section Sign-off). The longest chain holds 3,700 flip-flops, so a
pattern takes 3,700 shift cycles, 37.0 us at 100 MHz. Only shift is
constrained. The constraints have no capture mode, and the hand-off holds no test
patterns.

Views and their state
---------------------

The hand-off holds the routed database and DEF of both levels, the block's
abstract (LEF), timing models at the slow, typical and fast corners (Liberty),
the routed netlists, the extracted wires (SPEF), the constraints of both levels
in both modes (SDC) and the GDS. The database is the router's own format, and
the DEF carries the same layout for other tools.

.. list-table::
   :header-rows: 1

   * - View
     - What it rests on
   * - timing models
     - The top, one corner a session, with each partition as its own view of
       that corner and no driving cell in the arcs. The SRAMs have only a
       typical view, so their timing at the slow and fast corners is the typical
       one with a 10% derate, and every figure through an SRAM is an estimate. No
       port arc passes an SRAM, since every link, verdict and register pin meets
       a flip-flop of the spine. The kit's extraction has a single corner, so all
       three models read the same wires, and the slow and fast SPEF are one
       extraction.
   * - GDS
     - The top with each partition's layout merged in at its four instances. The
       kit ships no layout for ``fakeram_256x128`` and ``fakeram_256x64``, so the
       48 SRAMs (twelve in each partition) stay empty cells, and any DRC or LVS of
       the die sees them as abstracts only.

The checks below ran on the signed-off layouts. Sign-off lists nothing as
pending at either level.

.. list-table::
   :header-rows: 1

   * - Check
     - View
     - Result
     - Record
   * - timing, every corner, both modes
     - the top's routed layout and wires, partitions by their timing views
     - setup +14.6 ps, hold +4.6 ps, slew 0.3025 ns against 0.32 ns
     - Release 1.0: sign-off from a clean checkout, section Top
   * - timing, every corner, both modes
     - the partition's routed layout and wires
     - setup +5.4 ps, hold +1.2 ps
     - Release 1.0: sign-off from a clean checkout, section Partition
   * - flat timing
     - both routed netlists with their wires, the top's ports against the
       top's own registers
     - setup +8.7 ps, hold +5.5 ps (``func`` and ``shift``)
     - Release 1.0: sign-off from a clean checkout, section Flat timing and
       budgets
   * - DRC
     - the top's GDS with the partitions, SRAMs empty
     - no violation in 658 of the die's 3,286 windows, with 352,486 markers in
       15 rules that stock blocks break too, which are not judged
     - Release 1.0: sign-off from a clean checkout, section Top
   * - DRC
     - the partition's GDS, SRAMs empty
     - no violation in 108 of 540 windows, with 62,328 markers in 11 rules not
       judged
     - Release 1.0: sign-off from a clean checkout, section Partition
   * - LVS, routing
     - GDS against the database, SRAMs compared at their pins
     - pass, with no open, short or rule violation at either level
     - Release 1.0: sign-off from a clean checkout, section Top
   * - equivalence, gate-level simulation, bench
     - the top's final netlist and its RTL
     - pass, bench 16 of 16
     - Release 1.0: sign-off from a clean checkout, section Top
   * - hand-off read-back (abstract against the netlist and the host bridge's
       order, Liberty, slow model against the layout, GDS)
     - the hand-off's views, built from the release build
     - every check passes, and each was seen to fail on a corrupted copy
     - Hand-off views of the assembled block, section On the release build

The DRC deck runs on a drawn sample of windows, so most of the die's area has
not been through it. Among the rules that it does not judge, V7.M8.AUX.2 marks
every V7 on the horizontal M8, grid cuts included, and no cut can meet it (The
top's grid against the DRC deck, and the routed levels on the frozen RTL). The
die's own DRC will meet these markers inside the block.

Misses and survivors
~~~~~~~~~~~~~~~~~~~~

None of the items below shows at the block's pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
     - Record
   * - Top's mutant draw, survivor: a weight-3 term of the ECC decoder in
       ``u_port2`` stuck at 0.
     - Error injection flips only bits 0 and 1 of a beat's first word, so no
       input at the ports can reach the term. The unit test of the encoder and
       decoder now checks every single error at all 72 positions and every
       double error on eight words, and fails on a decoder with such a term
       changed (16,344 mismatches). Errors of three or more bits and the payload
       buffer's use of the decoder stay untested.
     - Top: slew ECO, port hold margin and whole sign-off runs, section Whole
       run on the final layout, and SEC-DED encoder and decoder, unit test
   * - Top's mutant draw, survivor: the write enable of one payload SRAM in
       ``u_port0`` held on.
     - The stray write always lands on an entry that is written again before it
       is read, so no port can show it.
     - Top: slew ECO, port hold margin and whole sign-off runs, section Whole
       run on the final layout
   * - Top's control draw, survivor: ``u_port3``'s release target tied to 0.
     - A descriptor entering an empty queue takes the link store a few cycles
       later. The specification bounds only the time from a verdict to the first
       released beat.
     - the same
   * - Partition's control draw, two survivors: a shorter guard count after a
       TLP discarded at ingress, and the sharing of the payload port between the
       read and discard engines.
     - Neither changes anything that the specification fixes.
     - Top: slew ECO, port hold margin and whole sign-off runs, section Bench
       cases for the last survivors
   * - Marks following the numbers outside RUN.
     - The case needs 32,768 TLPs and runs only by hand, outside sign-off's
       runs, so a mutant that stops the marks following would survive.
     - andover-tog plan, Verification
