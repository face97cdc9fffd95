The top's grid against the DRC deck, and the routed levels on the frozen RTL
============================================================================

The first whole run of the top was stopped in DRC with about 270,000 markers in
223 of its 658 windows. Most of them lie in rules that sign-off does not judge,
because stock blocks break them too (V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, the
M4 and M5 spacing rules, LIG.S.4-5). The partition's DRC, with the same markers,
passes. Three rules were the top's own, and all three came from its grid:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers (223 windows)
     - Cause
   * - M6.W.2 (M6 at most 0.64 um wide across its direction)
     - 1,107
     - the via stacks from the 0.12 um M5 straps straight up to the 1.6 um M8
       straps left M6 and M7 pads 1.536 um long
   * - V6.M7.AUX.2 (a V6 spans its M7)
     - 862
     - square V6 cuts inside the 0.544 um M7 straps over the partitions; a cut
       passes only where it touches the strap's edge
   * - V7.M8.AUX.2 (a V7 spans its M8)
     - 15,339
     - every V7 of the grid, see below

The signal vias pass V6.M7.AUX.2, since a routed M7 wire is exactly as wide as
its cut. The kit's technology file has a via rule for 0.288 um straps on M6 and
M7 that makes each cut a bar across the strap, as the partition's M5 to M6
connection already uses.

What changed
------------

* The top's own area gets M6 straps (0.288 um, every 10.8 um) and M7 straps
  (0.288 um) between the M5 straps and the M8 rows, so no via stack is left.
* The M7 straps over the partitions are 0.288 um instead of 0.544 um, so every
  V6 under them is a bar.
* The V6 bars stand at a pitch of 80 nm. pdngen's default left them 34 nm apart,
  and V6.S.1-2-3 wants 45 nm.
* With the top's M7 straps every 10.8 um, a pair stood 2 to 3 um from each
  northern partition's inner corner, where the partitions' links turn north. The
  router left 48 violations there ("more nets than tracks"), and extraction
  stopped on their shorts. Every 21.6 um, with the offset that keeps them about
  6 um from both corners, the route is clean.

V7.M8.AUX.2 cannot be met by any V7 on ASAP7's M8, which runs horizontally. The
deck selects the vertical edges of the enclosure check, as it does in
V5.M6.AUX.2, which sign-off already leaves unjudged. On a horizontal metal those
are the ends of the strap, so no cut can pass. All 6,048 V7 cuts in an 80 um
square of the new top's GDS are marked, grid cuts and the rest alike. The top
needs V7 to reach its M8 and M9 mesh, so the rule stays open as a tool fault if
sign-off judges it.

Flow and flat timing
--------------------

Both builds are CI builds from an empty build folder at eight threads: the first
at the RTL freeze, the second at the commit that changed the grid (e236247),
which the layout chain of CI rebuilt in 52 minutes beside the simulations.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Old grid
     - New grid
   * - top, detailed route, extracted, setup (slow)
     - -14.5
     - +10.3
   * - top, hold (fast)
     - +2.0
     - +2.3
   * - top, router violations
     - 1
     - 0
   * - flat, setup (slow)
     - +5.4
     - +7.8
   * - flat, hold, ``func`` (fast)
     - -6.1
     - -3.9
   * - flat, hold, ``shift`` (fast)
     - -4.1
     - -6.3

The partition is unchanged (setup +2.1 ps, hold +2.1 ps, no router violation).
The flat hold misses were first put inside the partitions. A later reading of
the paths found them at the top's input ports, whose reference clock arrival
comes earlier in flat timing (see "Top: slew ECO, port hold margin and whole
sign-off runs").

Four partition port groups stay over their budgets in a northern context
(DR-10): ``eg_data`` 505.5 ps, ``eg_hdr`` 468.9 ps and ``eg_t`` 415.7 ps outside
``u_port3`` against 380 ps, and ``ig_ready`` 476.3 ps outside ``u_port0`` against
460 ps. The top meets them, since the partition's side of those paths is short,
but no single budget fits all four contexts for the egress data and headers
until the northern egress stations move nearer the partitions' pins.

The top's slew misses moved with the route: six pins over 0.32 ns at the slow
corner, worst 0.400 ns at ``rebuffer13505/A``. Its net runs 234 um from a repair
buffer in the north strip, round the spine's crowded corner, against 114 um
straight.

The picture of the routed top in ``runs/pictures`` was drawn from this build's
DEF by ``scripts/layout_picture.tcl`` at 0.35 um a pixel, and has since been
drawn again from the final layout.
