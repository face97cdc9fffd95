Release 1.0: sign-off from a clean checkout
===========================================

The release is the layout that the closure work brought to 853862c, built again
from an empty build folder. Only the flat timing run changed since then, and
the layouts came out the same to the byte (both levels' final DEF have the
same MD5 as the rebuild of 853862c's sources at 0cc0b6b).

How it was run
--------------

``make signoff SIGNOFF_FLAGS="--release --record"`` ran in a clean checkout of
f492eb7, with ``build`` a link to an empty folder, at the default of eight
threads. It took 1668 s. The flow of both levels to GDS, views and pictures took
1512 s, and the project's own steps all passed:

::

    scan shift: PASS, 8 chains, 256 bits each
    scan shift: PASS, 39 chains, 256 bits each
    xcheck: PASS, every control output known in every cycle
    flat timing: PASS, worst setup +8.7 ps, worst hold +5.5 ps
    every port group within its budget in all four contexts
    check_top_floorplan: all passed

Both whole runs stopped at once, because sign-off refuses ``--release`` with
``--record``:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    SIGN-OFF FAILED: signoff-tog_port signoff-andover_tog

The partition's figures were already on record from 853862c. The top's were
from e8eacfc, so they were written in runs of their own on this build:
``--record --only bench,placement,size,slack,constrained,exceptions,sdc,power,routing``
(2620 s, 9 checks passed), then ``--record --only power`` again once the
partition's whole run had ended (709 s), because the top counts each partition
with the power of its own whole run (470.2 mW against 56.5 mW without them).
Those figures were committed at b90469a. The whole runs were then made through
the Makefile's own targets, on the same build, with ``SIGNOFF_FLAGS=--release``:

- ``make signoff-tog_port`` at f492eb7, six jobs beside the top's record run,
  4489 s;
- ``make signoff-andover_tog`` at 1473983, twelve jobs, 4426 s.

The commits between f492eb7 and 1473983 change only documents and the top's
rows of ``runs/signoff.csv``, so the partition's run stands for 1473983 too; it
was not run again there.

Partition
---------

::

    SIGNOFF PASS tog_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=91456 die_area_um2=52289 core_area_um2=51295 cell_area_um2=20355
      wire_length_um=1.1232e+06 power_mw=103.42 period_ns=0.7407 setup_slack_ns=0.005393
      hold_slack_ns=0.00118 ...
    PASS  ir           drop/VDD 0.52143 % (at most 1), drop/VSS 0.47471 %
    PASS  clocks       port_skew/func/SS/clk 0.016058 ns (at most 0.037035)
    PASS  coverage     lines 99.201 %, branches 97.8 %
    PASS  mutants      100 % of 30, 90 % of 20 in control
    PASS  record       20 of 20 items passed

The two control survivors, 107 and 111, are those listed before (see the
README).

Top
---

::

    SIGNOFF PASS andover_tog: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: ... synth_cells=47507 die_area_um2=3.1867e+05 core_area_um2=3.1623e+05
      cell_area_um2=13980 wire_length_um=2.38e+06 power_mw=470.15 period_ns=0.7407
      setup_slack_ns=0.014638 hold_slack_ns=0.004604 ...
    PASS  electrical   slew/func/SS 0 pins over; worst rebuffer7212/A 0.3025 ns (at most 0.32)
    PASS  ir           drop/VDD 1.5141 % (at most 2), drop/VSS 1.83 %
    PASS  clocks       port_skew/func/SS/clk 0.027229 ns (at most 0.037035), 0 of 7963 port registers over
    PASS  drc          ran 258 rules on 658 of the die's 3286 windows, 352486 markers in 15 rules not judged
    PASS  levels       tog_port: build/signoff/whole_tog_port/report.json says PASS
    PASS  coverage     lines 98.78 %, branches 97.63 %
    PASS  mutants      93.333 % of 30, 95 % of 20 in control
    PASS  record       21 of 21 items passed

Setup is worst at the slow corner and hold at the fast one (+14.6 ps and
+4.6 ps, the same in mode ``shift``). The mean ``clk`` arrival at the top's port
registers is 437.4 ps at the slow corner, 349.3 ps at the typical and 303.4 ps
at the fast one. The three mutant survivors are those listed in the README and
doc/integration.rst (the ECC decoder term in ``u_port2``, a payload SRAM's write
enable in ``u_port0``, ``u_port3``'s release target).

Flat timing and budgets
-----------------------

Flat timing of the release build, one corner a session, with the top's ports
against the top's own registers (Port budgets: boundary registers beside their
pins and budgets by intent, section Flat timing):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ps)
     - Hold (ps)
   * - slow
     - +8.7
     - +20.5
   * - fast
     - +156.4
     - +5.5
   * - shift_slow
     - +5352.8
     - +20.5
   * - shift_fast
     - +6101.2
     - +5.5

The worst context of the main port groups, in ps after the mean clock arrival
at that partition's registers:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst context
     - Budget
   * - ``eg_data``
     - 376.6 (``u_port0``)
     - 460
   * - ``eg_hdr``
     - 374.9 (``u_port3``)
     - 460
   * - ``ig_ready``
     - 402.5 (``u_port3``)
     - 480
   * - ``ig_data``
     - 390.4 (``u_port0``)
     - 500
   * - ``vd_sid``
     - 392.9 (``u_port0``)
     - 500

Hand-off
--------

``make handoff`` ran on the release build and every read-back check passed
(Hand-off views of the assembled block, section On the release build).

Left open
---------

- The budget report's fit range for ``ig_data`` does not close (390 to 380 ps),
  although every path meets its timing.
- CI takes 58.8 minutes against the 30 aimed at.
- The top's hold ECO keeps 40 ps of port hold margin that flat timing no longer
  needs, about 8,500 hold cells.
- The layout timer's joint-input reading of the flat netlist is turned off for flat
  timing, and why it found joint inputs there and not in the partition's own
  database was not found.
