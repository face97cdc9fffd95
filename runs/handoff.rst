Hand-off views of the assembled block
=====================================

``make handoff`` writes the views of the assembled block into
``$(BUILD)/handoff/``: the merged GDS, the LEF abstracts, the top's timing models
at three corners, the netlists, parasitics, resolved SDC and databases of both
levels, a manifest and a README. It was run on the routed build in
``/var/cache/andover/hobuild`` as ``make handoff BUILD=/var/cache/andover/hobuild
THREADS=4``, first with the checkout at 5459d18 and last at 5f344c9, both times
with uncommitted changes of other work in it. The last run also named the top's
shift SDC (below).

On the release build
--------------------

The views of record come from the build that ``make signoff`` made from a clean
checkout at f492eb7 (``make handoff THREADS=4`` in that checkout, once its flow
had ended). The layouts were up to date with the checkout, so every SDC came
from it and none was picked by hand. The run took 146 s and wrote 44 files of
2,357,896,665 bytes, and every read-back check passed:

::

    check_lef: all passed
    check_liberty: all passed
    check_model: 34 rows, all within tolerance
    check_gds: all passed
    PASS sdc_andover_tog.func: 10 rows alike, setup 8.675 ps, hold 20.532 ps
    PASS sdc_andover_tog.shift: 11 rows alike, setup 5352.467 ps, hold 20.532 ps
    PASS sdc_tog_port.func: 6 rows alike, setup 2.302 ps, hold 20.622 ps
    PASS sdc_tog_port.shift: 6 rows alike, setup 6492.004 ps, hold 20.622 ps

The worst output arrival differed by 0.55 ps between model and layout
(``eg3_hdr[0]``, earliest), within the 1 ps allowed, and every setup and hold
check agreed to the rounding. The sections below describe the first runs, on
the earlier build in ``/var/cache/andover/hobuild``, where the method and the
checks' failure tests were worked out.

How it is made
--------------

The hand-off never runs the layout. Its first step copies the routed results of
both levels into the hand-off with their dates kept, and notes whether ``make
-q`` finds the layouts up to date with the checkout. A second make then builds
every view from those copies, so no rule of the flow is ever asked for, and a
view is made again only when its copy or its script changes. ``make -n handoff``
lists only the hand-off's own sessions (three timing models, four SDC writes and
four read-backs) and no flow stage.

On this build the layouts were behind the checkout, because both levels' layout
settings, hooks and budgets had changed since. The README says so under
Provenance, and names the SDC that each mode was read from. The first run took
2 min 14 s. A run after the top's LEF had changed took 37 s, a run of the SDC
sessions alone 52 s, and a run with nothing to do 2.5 s.

The constraints follow the layout, not the checkout. The flow copies each
level's functional SDC into its results when it lays the level out, and the
hand-off reads that copy. The flow keeps no copy of the shift SDC, so it is read
from the checkout unless ``<level>_HANDOFF_SHIFT_SDC`` names another file. At
5f344c9 the checkout's top SDCs have 39 scan ports against the layout's 36, and
the timer only warns of a port that it cannot find. Every session's log is
therefore searched for such a warning, and a find stops the hand-off and removes
what the session wrote. The last run read the top's shift SDC from 5459d18,
whose functional SDC is the one in the build, saved as
``/var/cache/andover/hobuild/sources/andover_tog.shift.sdc``. The partition's
shift SDC is the same at 5459d18 and in the checkout.

Each timing session of the top took about 12 s (read_spef 0.7 s). The manifest
and README are removed at the start of every run and written only after all
checks have passed, so a failed run leaves no manifest behind.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Made from
   * - ``gds/andover_tog.gds``
     - 339,262,358
     - the top's final GDS with the partition's final GDS read over its cell
   * - ``lef/andover_tog.lef``
     - 877,947
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed top
   * - ``lef/tog_port.lef``
     - 221,374
     - copy of the partition's abstract that the top used
   * - ``lib/andover_tog_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 14,718,400, 14,564,445, 14,351,257
     - ``write_timing_model``, one corner a session, functional mode
   * - ``lib/tog_port_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 3,667,068, 3,791,661, 3,685,989
     - copies of the partition's views that the models were timed with
   * - ``verilog/andover_tog.v``, ``verilog/tog_port.v``
     - 10,071,337, 15,725,321
     - the flow's routed netlists
   * - ``spef/andover_tog_slow.spef``, ``_fast.spef``
     - 282,193,510 each
     - the flow's extraction, see below
   * - ``spef/tog_port_slow.spef``, ``_fast.spef``
     - 190,640,645 each
     - the flow's extraction
   * - ``sdc/andover_tog.func.sdc``, ``.shift.sdc``
     - 2,361,671, 2,368,152
     - ``write_sdc`` after reading the level's SDC on the routed level
   * - ``sdc/tog_port.func.sdc``, ``.shift.sdc``
     - 632,309, 634,421
     - the same for the partition
   * - ``db/andover_tog.odb``, ``.def``
     - 326,895,152, 162,543,108
     - the routed database and the DEF of record
   * - ``db/tog_port.odb``, ``.def``
     - 262,491,579, 149,585,741
     - the same for the partition

With the check files the manifest lists 44 files and 2,274,138,185 bytes, each
with its SHA-256, the commit it was made at (5f344c9 with ``-dirty``) and the
build.

The flow extracts one set of wires with the kit's rules, which hold a single
corner, and neither level's ``rc.tcl`` gives fast-corner values. The fast SPEF of
each level is therefore a copy of the slow extraction, and the typical model
was timed on the slow wires. Both facts are stated in the models' headers and in
the README.

The top's final GDS already held the partition, which the flow had merged from
the partition's GDS of the build that the top was laid out in. Its cell has the
same shapes and the same instance placements as this build's partition GDS, and
KLayout's layout comparison differs only in four layers that the partition does
not use (85/0, and 90/0, 90/2 and 90/251 of M9).

Read-back checks
----------------

Each check is a script in ``scripts/handoff/`` and fails with a non-zero exit.
Its log is kept in ``checks/`` only when it passes. Each was run once on a
corrupted copy in ``/var/cache/andover/ho_bad/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the hand-off
     - Bad input and the failing lines
   * - ``check_lef.py``: LEF pins against the netlist's ports (names,
       directions), every pin on its edge and layers, the north order, supply
       pins, obstructions over every routed layer's wires in the DEF
     - all passed: 5,514 of 5,514 ports with a pin and none extra, 5,336 north
       pins on M5/M7 in the host bridge's order, 102 west, 76 south, VDD and
       VSS on M9 (48 shapes each), 9 of 9 routed layers covered
     - ``vd2_pass`` dropped and three directions swapped: ``FAIL every port
       has a pin: 5513 of 5514 (vd2_pass)``, ``FAIL pin directions: 3 differ
       from the netlist``. The pins of ``vd1_seq[3]`` and ``vd1_seq[4]``
       swapped: ``FAIL north order: ... first difference at position 2003:
       vd1_seq[4] where the list has vd1_seq[3]``
   * - ``check_liberty.py``: each model's pins against the netlist (names,
       directions, bus ranges)
     - all passed on all three models: 5,514 pins, 41 buses
     - ``reg_irq`` renamed, ``eg0_valid`` made an input, ``eg0_sid`` narrowed:
       ``FAIL every port has a pin: 5513 of 5514 (reg_irq)``, ``FAIL directions:
       1 differ``, ``FAIL buses: ... (eg0_sid [6:0] against [7:0])``
   * - ``check_model.py``: the slow model's port timing against the routed
       top's (below)
     - 34 rows, all within tolerance
     - ``ig0_valid``'s setup table 2 ps later and ``eg0_valid``'s late
       clock-to-output 3 ps later: ``ig0_valid setup 813.27 811.27 -2.00 0.05
       FAIL``, ``eg0_valid latest 624.91 628.71 3.80 1.00 FAIL``
   * - ``check_gds.py``: top cell, the partition cell at the four placements of
       the DEF, the outline against the LEF's SIZE
     - all passed: ``u_port0`` and ``u_port1`` FN (m90), ``u_port2`` and
       ``u_port3`` N, outline 520.398 x 612.36 um on 235/0
     - ``u_port3`` moved 0.5 um east and the outline widened 1 um: ``FAIL
       u_port3 placement``, ``FAIL no other partition instance: 1 left over (r0
       *1 320.72,278.208)``, ``FAIL outline: 235/0 holds (0,0;521.398,612.36)``
   * - ``check_sdc.py``: each written SDC read back on its level in a session
       of its own, against the level's own SDC (worst and total slack, the worst
       end of each path group)
     - all four alike; worst setup and hold at the slow corner +10.7 and
       +16.4 ps (top, functional), +5348.9 and +16.4 ps (top, shift), +5.1 and
       +27.6 ps (partition, functional), +6487.8 and +27.6 ps (partition,
       shift)
     - the core clock's setup uncertainty left out: ``FAIL
       sdc_andover_tog.func: 2 rows differ`` (10.655 ps against 35.655 ps)
   * - the search of each session's log for objects not found
     - nothing found
     - the top's shift SDC of 5f344c9: ``port 'scan_in[38]' not found`` and five
       more, ``handoff: the constraints name objects that the andover_tog layout
       lacks``, exit 2

The LEF check was also run inside ``make handoff`` on the swapped LEF, and the
run stopped there with exit 2. It left the manifest of the run before in place,
so every run now removes the manifest and README first.

Model against layout
--------------------

The layout side is the routed top at the slow corner with its extracted wires,
the partition's slow view and the functional SDC without driving cells, in the
session that wrote the model. The model side is the model alone in a wrapper
that passes its ports through, under the written SDC's clocks, uncertainty,
loads, mode and derates. For an input the value is the latest (setup) or
earliest (hold) arrival that its paths allow, and for an output the latest and
earliest arrival, all in ps from the clock's edge at its port.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Check
     - Layout
     - Model
     - Difference
   * - ``ig0_valid``
     - clk
     - setup / hold
     - 813.27 / 285.12
     - 813.27 / 285.12
     - 0.00 / 0.00
   * - ``ig1_data[0]``
     - clk
     - setup / hold
     - 873.05 / 308.13
     - 873.05 / 308.13
     - 0.00 / 0.00
   * - ``ig3_hdr[127]``
     - clk
     - setup / hold
     - 866.83 / 284.33
     - 866.83 / 284.33
     - 0.00 / 0.00
   * - ``eg2_ready``
     - clk
     - setup / hold
     - 838.37 / 327.81
     - 838.37 / 327.81
     - 0.00 / 0.00
   * - ``vd0_valid``
     - clk
     - setup / hold
     - 900.46 / 341.87
     - 900.46 / 341.87
     - 0.00 / 0.00
   * - ``vd1_seq[15]``
     - clk
     - setup / hold
     - 845.41 / 276.76
     - 845.41 / 276.76
     - 0.00 / 0.00
   * - ``vd3_sid[0]``
     - clk
     - setup / hold
     - 820.04 / 245.26
     - 820.04 / 245.26
     - 0.00 / 0.00
   * - ``reg_req``
     - reg_clk
     - setup / hold
     - 3587.41 / 81.80
     - 3587.41 / 81.80
     - 0.00 / 0.00
   * - ``reg_addr[2]``
     - reg_clk
     - setup / hold
     - 4006.77 / 125.31
     - 4006.77 / 125.31
     - 0.00 / 0.00
   * - ``reg_wdata[0]``
     - reg_clk
     - setup / hold
     - 4005.60 / 122.40
     - 4005.60 / 122.40
     - 0.00 / 0.00
   * - ``ig2_ready``
     - clk
     - latest / earliest
     - 616.30 / 521.57
     - 616.51 / 521.31
     - +0.21 / -0.26
   * - ``eg0_valid``
     - clk
     - latest / earliest
     - 624.91 / 538.25
     - 625.56 / 537.83
     - +0.65 / -0.42
   * - ``eg1_data[511]``
     - clk
     - latest / earliest
     - 587.90 / 505.92
     - 588.19 / 505.86
     - +0.29 / -0.06
   * - ``eg3_hdr[0]``
     - clk
     - latest / earliest
     - 577.65 / 501.33
     - 577.96 / 501.26
     - +0.31 / -0.07
   * - ``reg_ack``
     - reg_clk
     - latest / earliest
     - 414.75 / 348.60
     - 414.84 / 348.27
     - +0.09 / -0.33
   * - ``reg_rdata[0]``
     - reg_clk
     - latest / earliest
     - 414.21 / 343.72
     - 414.43 / 343.72
     - +0.22 / 0.00
   * - ``reg_irq``
     - reg_clk
     - latest / earliest
     - 416.77 / 354.87
     - 416.90 / 354.78
     - +0.13 / -0.09

The tolerance is 0.05 ps for setup and hold and 1.0 ps for output arrivals. The
ports have no driver in either session, so a check is read at the corner of its
table where nothing is interpolated, and only the rounding of the model's
numbers to 0.01 ps can differ. An output's arrival is read at the port's load of
5 fF plus the pin, between load points of 0.64 and 5.76 fF (rise) or 2.88 and
11.52 fF (fall), where one step moves these arcs by 7 to 25 ps. Linear
interpolation over a step departs from the layout's own delay calculation by a
small part of that, and 1 ps (4% of the setup uncertainty) bounds it. The worst
seen is 0.65 ps.

Two things about the models came out of this comparison and are written into
each model's header and the README. With an ideal clock the timer places the
model's internal registers at time zero and moves its pins earlier by the
model's clock tree path (358 to 426 ps at the slow corner), which made the first
comparison 358 ps off on every input, so a context must propagate the clocks.
The clock-to-output arcs are written without derates (``eg0_valid`` reads
595.78 ps in the model and 624.91 ps, 1.05 times as much, in the layout), while
the setup and hold checks carry the level's derates, so the context's own
``set_timing_derate`` must be read.

``write_timing_model`` warned that it leaves out exceptions with ``-to``. At
the top these are the crossings between ``clk`` and ``reg_clk``, and in the
layout session no path runs from a register-port input to a ``clk`` register or
from a link or verdict input to a ``reg_clk`` one, and none the other way to an
output (0 paths each), while the register-port inputs have 48 timed paths in
all. ``reg_wdata[31]`` reaches no register and has no timed path, so
``reg_wdata[0]`` stands in for the write data.

Open and unchecked
------------------

* In the first runs the layouts were behind the checkout (not so on the
  release build). Before the SDCs were taken from the build, the partition's SDC was written from the checkout's uncommitted new
  budgets, under which this build's partition misses setup at ``eg_data[421]``
  by 74.3 ps (total -26,172 ps) at the slow corner, against +5.1 ps under its
  own. A hand-off meant for use should be made from a build laid out at a
  committed checkout, so that the shift SDCs need not be picked by hand.
* No scan shift model is written. The partition's views are written for the
  functional mode only (``scan_en`` and ``test_mode`` at 0), so a shift model of
  the top would time the partitions in the wrong mode.
* The slow and fast models are estimates for the 64 scan ports whose paths run
  into or out of a partition (``scan_in[31:0]``, ``scan_out[31:0]``), because the
  partitions' views time their SRAMs with the typical SRAM view at every corner.
* The LEF's obstructions cover the whole outline on every layer from M1 to M9,
  the pin shapes included, as in the partition's abstract that the top routes
  to. The supply pins are on M9 only, since the top's M8 grid has no pin shapes.
* The model check covers 17 ports at the slow corner. The typical and fast
  models are checked for their pins only, and no check compares the models'
  arcs beyond these ports. The LEF check compares edges, layers and the north
  order, not each pin's position against the DEF. The GDS check reads the top
  cell, the partition's placements and the outline, not the top's own shapes.
  The SDC read-backs run at the slow corner only.
* No sign-off run was made on the hand-off.
* ``scripts/gds_pins.py`` ends a failed run with ``raise SystemExit(text)``,
  which ``klayout -zz -r`` (0.30.8) turns into exit 0, so a top cell without pin
  shapes would not stop the flow's GDS rule. The hand-off's scripts run under
  ``python3`` with KLayout's module, where that exit is 1.
