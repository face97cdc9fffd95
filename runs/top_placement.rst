Top, placement on the routed partition's views
==============================================

The top was floorplanned and placed on the views of the routed partition
(198.0 x 264.1 um). The outline came out at 520.4 x 612.4 um from the
partition's abstract. The top's own floorplan check passed every item:

.. code-block:: text

   PASS u_port0 orientation: MY (want MY)
   PASS u_port0 position: north-west at (2.160 278.208) to (200.178 542.268)
   PASS west channel: 11.844 um between u_port1 and u_port0 (limit 12.0 um)
   PASS east channel: 11.844 um between u_port2 and u_port3 (limit 12.0 um)
   PASS north pin side: 5336 of 5336 on the north edge
   PASS north pin layers: 0 of 5336 off M5/M7
   PASS north-edge order: 5336 pins in the host bridge's order
   check_top_floorplan: all passed

Sign-off's early run on the placed top passed once the partition had a typical
timing view and the scan ports a functional budget:

.. code-block:: text

   PASS  lock, placement, exceptions, constrained (19 of 19), sdc (21 of 21)
   SIGNOFF PARTIAL andover_tog

The flow's own timing at the slow corner was -450.4 ps after placement, on the
path from the ``rst_n`` pin into its synchronizer, which is bounded by a maximum
delay of one core period and reached the synchronizer across the die from the
south edge. After the tree and global route the worst was -151 ps. These
figures are the flow's own reports from a run whose clock tree and repair
settings were still being changed; the top was not taken to a routed layout
that sign-off has timed, and its timing target is not yet shown to be met.
