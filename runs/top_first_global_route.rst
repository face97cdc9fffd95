Top, first global route
=======================

The top was taken through placement, an unrepaired clock tree and a first global
route with a stand-in abstract of the partition (184.0 x 213.8 um, the real port
list, a register at every port), before the partition had views of its own. The
die was 492.4 x 511.9 um, with channels of 11.95 um, a 120.0 um spine and a
70.0 um north strip, and the north pins over 75.6% of the edge.

The first global route overflowed on 80,466 tracks. The station regions held the
flip-flops but not the gates that synthesis had named apart from them, and the
regions kept the pins' buffers out, so every pin net crossed the station band
twice. The station script then also put each station's own input logic into its
region and left 16 rows along the north edge free for the pin buffers. The
overflow fell to 15 tracks on 15 gcell edges.

Route use across the cuts that the review names:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Tracks
     - Use
   * - spine at the northern partitions' top edge (DR-7)
     - 5,532
     - 7,712
     - 71.7% (M3 72.7, M5 73.1, M7 68.2)
   * - north strip at the spine's west edge (DR-8)
     - 2,044
     - 4,366
     - 46.8% (M2 41.8, M4 52.1, M6 48.2)
   * - north strip at the spine's east edge (DR-8)
     - 2,073
     - 4,366
     - 47.5%

A rerun on the partition's own placed views, which are 229.1 um wide, gave 70.8%,
48.3% and 49.2% at the same cuts, with 17 tracks of overflow. So the spine and
the strip carry the buses at the planned widths.

Placed timing at the slow corner missed by 1,355 ps. The register acknowledge and
interrupt outputs were gated by the register reset input, and the link outputs
by the core reset, which put a reset pin in front of a port budget. The register
file's write decode missed by 62 ps (238 ps on the later RTL), and scan outputs
crossed the die under a 300 ps budget. The link paths themselves met: pin to
edge station +257 ps, edge station to pin +203 ps, and the longest hop, from an
edge station to ``u_port0``'s ingress data, arrived at 451 ps. The spine's outputs
now come from flip-flops, the register file's decode and the error log's head
are pipelined, and the scan ports have their own budgets.
