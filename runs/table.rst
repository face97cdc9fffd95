Runs
====

One line for each run that decided something. Timing is at the slow corner in
mode ``func`` with 5% OCV and 25 ps setup uncertainty; hold is the worst of both
corners. Area is the level's outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow (tracks)
     - DRC
     - Area (um)
   * - ``partition_first_placement``
     - ``tog_port``
     - placement
     - -272.4
     - -28.7
     - not timed
     - not routed
     - not routed
     - 229.1 x 214.1
   * - ``top_first_global_route``
     - ``andover_tog``
     - global route, stand-in partition
     - -1,354.8
     - -8.76
     - +8.5
     - 15
     - not routed
     - 492.4 x 511.9
   * - ``partition_routed``, placement
     - ``tog_port``
     - placement
     - -366
     - -79.0
     - -5.0
     - not routed
     - not routed
     - 198.0 x 264.1
   * - ``partition_routed``, sign-off
     - ``tog_port``
     - detailed route, GDS, views
     - -72.0
     - -2.87
     - +3.9
     - 2
     - 0
     - 198.0 x 264.1
   * - ``partition_routed``, second layout
     - ``tog_port``
     - detailed route, GDS, views
     - +2.8
     - 0
     - +3.6
     - 4
     - 0
     - 198.0 x 264.1
   * - ``top_placement``
     - ``andover_tog``
     - placement; tree and global route not settled
     - -450.4 (placement), -151 (global route)
     - -5.4 (placement), -10.1 (global route)
     - not judged
     - not judged
     - not routed
     - 520.4 x 612.4
   * - ``top_routed``
     - ``andover_tog``
     - detailed route, GDS
     - -70.8
     - -0.135
     - +9.3
     - 38 over the reserve
     - 0
     - 520.4 x 612.4
   * - ``first_full_pass``, partition
     - ``tog_port``
     - detailed route, GDS, views, whole sign-off run
     - +30.7 (flow); sign-off on the earlier layout +4.0
     - 0
     - +5.1 (flow); sign-off on the earlier layout -23.8
     - 0
     - 0
     - 198.0 x 264.1
   * - ``first_full_pass``, top
     - ``andover_tog``
     - detailed route, hold ECO, GDS, whole sign-off run
     - +11.3 (flow); sign-off -8.2 on scan input 35
     - 0
     - +2.5
     - 49 over the reserve
     - 0
     - 520.4 x 612.4
   * - ``first_full_pass``, flat
     - both
     - flat timing of the routed levels
     - -91.0
     - -48.3
     - -8.9 (shift)
     - not judged
     - not judged
     - 520.4 x 612.4
   * - ``top_grid``, top
     - ``andover_tog``
     - CI build at e236247: new grid, detailed route, hold ECO, GDS
     - +10.3 (flow)
     - 0
     - +2.3
     - not judged
     - 0
     - 520.4 x 612.4
   * - ``top_grid``, flat
     - both
     - flat timing of the routed levels
     - +7.8
     - 0
     - -6.3 (shift)
     - not judged
     - not judged
     - 520.4 x 612.4
   * - ``top_signoff``, top
     - ``andover_tog``
     - whole sign-off run at e8eacfc: slew ECO and port hold margin, SIGNOFF PASS
     - +24.2 (sign-off)
     - 0
     - +2.1
     - not judged
     - 0
     - 520.4 x 612.4
   * - ``top_signoff``, flat
     - both
     - flat timing of the routed levels
     - +7.8
     - 0
     - +0.8 (shift)
     - not judged
     - not judged
     - 520.4 x 612.4
   * - ``port_budgets``, regions through the tree
     - ``tog_port``
     - routed, boundary regions kept through the clock tree
     - -4.9
     - 0
     - -20.0
     - not judged
     - 0
     - 198.0 x 264.1
   * - ``port_budgets``, regions released
     - ``tog_port``
     - routed, regions released before the tree
     - +8.1
     - 0
     - -4.9
     - not judged
     - 0
     - 198.0 x 264.1
   * - ``port_budgets``, hold ECO
     - ``tog_port``
     - routed, with the hold ECO on the extracted routes (853862c)
     - +2.1
     - 0
     - +2.9
     - not judged
     - 0
     - 198.0 x 264.1
   * - ``port_budgets``, 10 ps setup margin
     - ``tog_port``
     - routed, taken back
     - -0.3
     - 0
     - -13.2
     - not judged
     - 0
     - 198.0 x 264.1
   * - ``port_budgets``, partition
     - ``tog_port``
     - whole sign-off run at 853862c, SIGNOFF PASS
     - +5.4 (sign-off)
     - 0
     - +1.2
     - not judged
     - 0
     - 198.0 x 264.1
   * - ``port_budgets``, top
     - ``andover_tog``
     - routed against the budgeted view (853862c)
     - +2.4
     - 0
     - +5.5
     - not judged
     - 0
     - 520.4 x 612.4
   * - ``port_budgets``, flat
     - both
     - flat timing of the routed levels of 853862c
     - -3.5
     - 0.0035
     - -13.6
     - not judged
     - not judged
     - 520.4 x 612.4
   * - ``port_budgets``, flat, second reading
     - both
     - flat timing of the same layouts, the top's own reference, each gate
       input alone, one corner a session (f492eb7)
     - +8.7
     - 0
     - +5.5
     - not judged
     - not judged
     - 520.4 x 612.4
   * - ``release``, partition
     - ``tog_port``
     - clean build of f492eb7, whole sign-off run with ``--release``, SIGNOFF
       PASS
     - +5.4 (sign-off)
     - 0
     - +1.2
     - not judged
     - 0
     - 198.0 x 264.1
   * - ``release``, top
     - ``andover_tog``
     - clean build of f492eb7, whole sign-off run with ``--release`` at
       1473983, SIGNOFF PASS
     - +14.6 (sign-off)
     - 0
     - +4.6
     - not judged
     - 0
     - 520.4 x 612.4
   * - ``repairs``, partition
     - ``tog_port``
     - layout of the mended RTL with the routed setup ECO, whole sign-off run
       (record failed on wire length, then recorded)
     - +3.7 (sign-off)
     - 0
     - +10.5
     - not judged
     - 0
     - 198.0 x 264.1
   * - ``repairs``, top
     - ``andover_tog``
     - layout of the mended RTL, whole sign-off run stopped at its slack and
       electrical failures
     - -2.7 (sign-off)
     - -0.004
     - not judged
     - not judged
     - not run
     - 520.4 x 612.4
   * - ``repairs``, partition, second layout
     - ``tog_port``
     - core one row inside the die, whole sign-off run with ``--release``,
       SIGNOFF PASS
     - +6.4 (sign-off)
     - 0
     - +6.1
     - 2 (global route)
     - 0
     - 198.0 x 264.1
   * - ``repairs``, top, run 5
     - ``andover_tog``
     - class decoded behind the look stations; routed slew repair at 20%;
       sign-off slack and electrical
     - +1.9 (sign-off)
     - 0
     - +1.0
     - not judged
     - not run
     - 520.4 x 612.4
   * - ``repairs``, top, run 6
     - ``andover_tog``
     - slew repaired on the global routes; sign-off slack and electrical
       (5 pins over the slew limit)
     - +2.5 (sign-off)
     - 0
     - +0.3
     - not judged
     - not run
     - 520.4 x 612.4
   * - ``repairs``, top, run 9
     - ``andover_tog``
     - BUFx2 barred from the top's repairs; stopped after routing
     - -36.3 (flow)
     - not judged
     - not judged
     - not judged
     - not run
     - 520.4 x 612.4
   * - ``repairs``, top, run 10
     - ``andover_tog``
     - run 6 with the weak-driver ECO; sign-off slack and electrical pass,
       flat setup -1.5 ps
     - +2.1 (sign-off)
     - 0
     - +0.3
     - not judged
     - not run
     - 520.4 x 612.4
   * - ``repairs``, top, run 11
     - ``andover_tog``
     - run 10 with the second routed setup repair; whole sign-off run with
       ``--release``, SIGNOFF FAIL on IR drop (VDD 2.63%) and the record
     - +25.0 (sign-off)
     - 0
     - +0.3
     - 16 (global route)
     - 0
     - 520.4 x 612.4
   * - ``repairs``, partition, third layout
     - ``tog_port``
     - M5 and M6 straps back at their places before the core inset; whole
       sign-off run with ``--release``, SIGNOFF PASS
     - +11.3 (sign-off)
     - 0
     - +6.5
     - 18 (global route)
     - 0
     - 198.0 x 264.1
   * - ``repairs``, top, run 12
     - ``andover_tog``
     - third layout, on the partition of the row above; whole sign-off run
       with ``--release``, SIGNOFF PASS
     - +20.4 (sign-off)
     - 0
     - +1.9
     - 19 (global route)
     - 0
     - 520.4 x 612.4
