Top, first routed layout
========================

The top taken from synthesis to a routed layout and GDS on the routed
partition's views, with the outline of 520.4 x 612.4 um. Timing is the flow's
own, with extracted parasitics after detailed routing; sign-off's whole run was
not made on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold slow / fast (ps)
   * - placement, after repair
     - -83.5 / -157
     - +7.9 / -2.5
   * - after the tree
     - -127.2 / -356
     - +32.8 / +9.7
   * - global route
     - -49.0 / -96
     - +39.0 / +10.0
   * - detailed route, extracted
     - -70.8 / -134.6 (2 endpoints)
     - +38.4 / +9.3

The two failing endpoints are ``scan_out[5]`` and ``scan_out[29]``, the chain
ends of the northern partitions, which the partition drives with no buffer (605
ps from the clock into its own pin). The next worst path after routing has
+15.5 ps. Fast-corner setup is +112 ps, and shift mode has over 5.4 ns.

What decided the run, each judged at global route: no signal routing over the
partitions on M7 (long runs with no room for repeaters had given -468 ps); timing
repair alone after global route, since the flow's crosstalk buffering added about
11,000 buffers on the partition nets, which no limit asks for, and filled the
spine (-161 ps became +25 ps); lower routing reserves on M3 to M7; no cells within
15 um of the spine's top corners, where more than 1,100 repeaters a corner had
taken the tracks that the buses need to turn; and hold buffers only for hold
repair. Moving the edge stations of ports 0 and 3 to the spine's corners made
setup worse and was taken back.

Route use across the review's cuts (DR-7, DR-8): the spine at the northern
partitions' top edge 74.7% (M3 73.6, M5 72.9, M7 79.0), the strip at the spine's
west edge 55.0% and at its east edge 46.3%. Global route left 37 gcell edges (38
tracks) over the reserve where the spine meets the strip, none short of real
tracks, and detailed routing ended with no violations.

The tree balances the top's registers against the partitions' insertion delay
from their Liberty: after routing the top's flip-flops see 428 to 463 ps at the
slow corner and the partitions' registers lie -5 to +8 ps from that mean.

Static drop, with each partition drawing 140 mW and the grid fed over all M9
straps: 0.78% on VDD and 0.79% on VSS, within the top's 2% share. The feed over
all straps reads lower than real bumps would.

The top holds about 90,000 placed cells (20,551 registers, 17,121 hold buffers,
14,762 repeaters), above the locked ceiling of 60,000, so sign-off's size check
would fail. Most of the hold buffers pad input-port bits behind a 450 ps tree.
The top's own four scan chains are not stitched yet.
