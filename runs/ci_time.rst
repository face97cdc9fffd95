CI time: where the hour went, and the new order
===============================================

CI is ``make ci`` at eight threads. It runs the simulations on four threads
beside a layout chain that builds both levels and checks them. The last measured
run from an empty build (Dec 23, log ``citest.log``) passed in 61 minutes, the
figure given in "Top: slew ECO, port hold margin and whole sign-off runs"
(section "Port hold in flat timing"). The log's last line was written at
07:24:31. We aim at 30 minutes.

The log has no clock of its own, so each time below comes from what the tools
print: the flow's elapsed table for each level, the seconds that sign-off gives
each check, and the wall time of each equivalence run. Where a step printed
nothing, we took it from the file times of another build with the same rules, or
left it as not logged.

Measured steps
--------------

The layout chain ran its targets one after the other: ``flow``, ``checks``,
``early``, ``verify``, ``gates`` and ``flat-timing``.

.. list-table::
   :header-rows: 1

   * - Layout chain step (8 threads)
     - Time
     - Source
   * - partition synthesis
     - not logged
     -
   * - partition layout, floorplan to final report
     - 299 s (clock tree 120 s, detailed placement 62 s, global route 51 s)
     - ``citest.log``, the flow's elapsed table
   * - partition GDS merge
     - 20 s
     - ``citest.log``, elapsed line of the merge
   * - partition views (three corners), DEF writes, pictures
     - not logged
     -
   * - top synthesis, budgeted view of the partition
     - not logged
     -
   * - top layout, floorplan to final report
     - 587 s (detailed route 346 s, clock tree 96 s, global route 53 s)
     - ``citest.log``, the flow's elapsed table
   * - top GDS merge
     - 48 s
     - ``citest.log``, elapsed line of the merge
   * - top DEF write, then the GDS pin copy
     - 4 s, 11 s
     - file times in ``wt5build`` (Dec 23)
   * - top pictures, placed and routed
     - 23 s
     - file times in ``wt4build`` (Dec 23)
   * - project floorplan and scan checks, seven sessions
     - not logged
     -
   * - sign-off early run, partition
     - 234 s
     - ``citest.log``, sign-off's line for ``sdc``
   * - sign-off early run, top
     - 139 s
     - ``citest.log``, sign-off's line for ``sdc``
   * - scan shift, partition and top
     - 4 s and 8 s
     - file times in ``scanbuild`` (Dec 23)
   * - four-state reset check
     - not logged
     -
   * - equivalence, partition synthesized netlist
     - 21.3 s
     - ``citest.log``, wall time line
   * - equivalence, partition routed netlist
     - 25.5 s
     - ``citest.log``, wall time line
   * - equivalence, top routed netlist
     - 8.7 s
     - ``citest.log``, wall time line
   * - reference netlists (3), second synthesis for the proof hints (2),
       netlist writes (2)
     - not logged
     -
   * - sign-off layout checks, partition
     - 784 s (routing; slack 377 s)
     - ``citest.log``, sign-off's check lines
   * - sign-off layout checks, top
     - 1178 s (routing; macros 402 s, grid 385 s, slack 334 s)
     - ``citest.log``, sign-off's check lines
   * - flat timing and the port budget report
     - at most 76 s
     - ``citest.log``: the last equivalence line is stamped 06:50:33, and the
       two layout check runs took 1962 s before the log ended at 07:24:31

.. list-table::
   :header-rows: 1

   * - Simulation step (4 threads)
     - Time
     - Source
   * - lock, design and bench, partition
     - 537 s (bench 531 s)
     - ``citest.log``, sign-off's check lines
   * - lock, design and bench, top
     - 574 s (bench 551 s)
     - ``citest.log``, sign-off's check lines
   * - coverage
     - 569 s
     - ``citest.log``, sign-off's check line
   * - mutants
     - 1511 s
     - ``citest.log``, sign-off's check line

The earlier runs of Dec 22 agree within load: the layout stages took 315 s and
518 s in ``ci.log`` and 367 s and 549 s in ``ci2.log``, the early runs 239 s and
141 s, and the partition's routing check 755 s (``ci_rest.log``).

The critical path was the layout chain. The simulations took 3191 s (53 min) in
all and finished before it. Counting back 61 minutes from 07:24:31, the chain
reached the last equivalence run after about 27.0 minutes, of which the logged
steps account for 23.0. So every step marked not logged took about 4 minutes
together. The two layout check runs at the end took 32.7 minutes, more than half
of the hour, and each waited for the whole flow of both levels, its pictures and
its GDS.

What CI no longer runs
----------------------

The CI that the requirements ask for keeps the testbench through sign-off, mutants, coverage, the
flow through detailed routing at both levels with sign-off's layout and timing
checks, the early run on each placed level, the project's floorplan and scan
checks, and an equivalence proof of the last netlist of the flow. All of these
stay. The steps below leave CI because nothing there needs them, and
``make signoff`` runs each of them. Its step list is ``flow`` (which draws the
pictures and merges the GDS), the whole sign-off run of each level,
``scan-sim-tog_port``, ``scan-sim-andover_tog``, ``xcheck``, ``flat-timing``,
``flat-verdict`` and ``checks``. Note that this target is new in the working
tree, so the cut relies on it being committed too.

.. list-table::
   :header-rows: 1

   * - Dropped from CI
     - Why CI can go without it
     - Where it still runs
   * - pictures of both levels
     - nothing reads them
     - ``make signoff`` (``flow``)
   * - GDS merge and pin copy, both levels
     - the five layout checks in CI read the DEF, the netlist, the views and
       the SDC. A partial sign-off run on slack listed these as its inputs and
       no GDS, and in sign-off only the deck checks and checks outside CI's
       list read the GDS
     - ``make signoff`` (``flow``), where DRC and LVS read it
   * - scan shift through both routed netlists
     - the chains are still checked on the placed layout by the project's scan
       check
     - ``make signoff``
   * - four-state reset check
     - RTL only, not among the customer's CI checks
     - ``make signoff``
   * - flat timing and the port budget report
     - not among the customer's CI checks
     - ``make signoff`` (``flat-timing``, ``flat-verdict``)
   * - equivalence of the partition's synthesized netlist, and its reference
     - the routed netlist of the same level is proved equal to the RTL, and it
       holds all the synthesized logic
     - ``make verify``. ``make signoff`` does not run it, but sign-off's whole
       run of the partition proves the final netlist equal to the synthesized
       one and to the RTL (checks ``equiv`` and ``rtl``)

Kept, although they looked like repeats:

* The typical view of the partition. The top's slack check times the typical
  corner with it.
* The second synthesis that writes the stages for the equivalence proofs. Taking
  it out means that the synthesis of record writes them, which changes the rule
  that makes the netlist of record. It now runs beside the layout checks, off
  the critical path.
* The partition's bench. It runs the top's testbench again (the same twelve runs
  and figures), but the check judges the partition's own design file, and the
  simulation side is no longer critical.
* The constraint checks appear only once already. ``sdc``, ``constrained`` and
  ``exceptions`` run in the early run, not in the layout checks.
* The ECC unit test, which takes 0.37 s by its own record. ``make signoff`` does
  not run it.

The new order
-------------

A step now starts once its own inputs exist, not once the whole flow has ended.
Separate make calls run side by side, each with its output held in a log in the
build folder and printed at the end. We do not use ``make -j``, because the
flow's own make would take jobs from it and run its stages at once.

#. Partition: synthesis, layout to the final report, its views, placed DEF and
   routed DEF.
#. Then two branches side by side:

   * the partition's checks in turn: sign-off's layout checks, its early run,
     the project's checks and the equivalence proof of the routed netlist;
   * the top: synthesis and layout. Once it is placed, its early run and the
     project's floorplan check run beside the clock tree and the routing. Once
     it is routed, its sign-off layout checks run beside the equivalence proof
     of its routed netlist.

#. Simulations, from the start and beside all of the above: mutants on their
   own, and the top's bench, the partition's bench, coverage and the ECC unit
   test after one another.

A dry run (``make -n ci``) shows this order.

Estimated time
--------------

This is an estimate from the step times above, made before any CI run had the
new order. The measured figure follows the estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Logged steps
     - Estimate
   * - partition layout, top layout, top layout checks (critical)
     - 299 + 587 + 1178 = 2064 s (34.4 min)
     - 35 to 38 min, with two syntheses, three view sessions, two DEF writes and
       the budgeted view from the 4 minutes not logged
   * - partition checks, from about 6 minutes in
     - 784 + 234 + 25.5 s, with a reference netlist, a synthesis and the
       project's checks
     - ends near 28 min, before the top's layout checks start
   * - simulations, mutants
     - 1511 s
     - 25 min
   * - simulations, benches, coverage and ECC unit test
     - 537 + 574 + 569 s
     - 28 min

So we expected CI to take about 37 minutes, down from 61. That is still over the
30 asked for.

Measured
--------

The first CI run with the new order, on the landing of f942e68, passed in
3527 s (58.8 minutes), against the 61 minutes before and the 37 estimated. Only
the total is on record, since CI keeps its output for a failed run alone, so
the steps' times in it are not known, and we did not find where the 22 minutes
over the estimate went. One likely cause, not measured, is load: the layout
chain, the partition's layout checks and two simulation streams share the cores
at once. The top's routing check, the longest step, waits for the whole top
flow in any order. CI stays over its 30 minutes. The top's flow and its routing check take 29.4 minutes together,
in series and on their own, and the partition's layout must come before them. We
can get below 30 minutes only if the top's routing or sign-off's routing check
becomes faster. Neither is CI's to change.

Open points
-----------

* More work now shares the 15 cores at once: two simulation streams, and the
  partition's layout checks beside the top's flow. The flow's results do not
  depend on load, since the thread count is unchanged, but the times may
  stretch past the estimate. At eight threads the top's flow kept 3.2 cores busy
  on average (2065 s of CPU in 640 s), which leaves room, but not much.
* Both levels' layout checks can overlap for a few minutes if the partition's
  branch runs late. Sign-off waits for memory before a run on a database.
* The first CI run without a GDS must show that the layout checks pass without
  it.
* The README's table of figures gives the scan shift result as coming from a CI
  build. From now on it comes from ``make signoff``.
