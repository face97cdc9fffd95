Whole sign-off runs on the frozen RTL
=====================================

Both levels were run whole through sign-off on the layouts of the CI build at
the new grid (``runs/top_grid.rst``), with the RTL frozen and the testbench
that brings the partition's own mutant draw over its bar. The partition ran
first, at four jobs, and the top beside it at eight.

Partition
---------

``signoff run signoff/tog_port.toml -j 4 --record`` ended in SIGNOFF PASS: 27
checks passed, and frozen, antenna, rebuilt, levels, goals, faults and record
have nothing to judge. The run took 6,670 s. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +8.0 ps
   * - hold slack, fast corner
     - +1.5 ps
   * - clock skew / latency at the slow corner
     - 34 ps / 237 ps
   * - placed utilization (macros included)
     - 68.1% of the core
   * - static IR drop
     - 0.40% (2.8 mV), against 1%
   * - power, sustained workload, typical corner
     - 103.4 mW (63.6 mW in the SRAMs)
   * - DRC
     - 0 violations in 108 of 540 windows; 59,187 markers in the 12 rules that
       stock blocks break too
   * - coverage
     - 99.20% of lines, 97.8% of branches
   * - mutants
     - 93.3% (28 of 30) and 90% (18 of 20) in control

The first whole run of the partition, before the RTL freeze, failed on its
mutant draw and on four checks from bracketed port-buffer names (see the first
full pass); both are fixed here.

Top
---

The top's whole run could not finish in this pass. Its DRC alone takes about
four hours over the 658 windows that it draws, and two whole runs of the top
were lost when the machine ran out of memory and then of disk beside the other
runs. Every other check was then run on the new grid's layout, in stopped runs
and in two runs of the remaining checks
(``--only routing,power,ir,sdc,constrained,exceptions,clocks`` and
``--only bench,coverage,mutants,gatesim``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, placement, crossings, equiv, grid, rtl,
       parasitics, corners, macros, lvs, power, ir, routing, sdc, constrained,
       exceptions, clocks, gatesim
     - pass
   * - slack
     - pass, 45 of 45 items, every corner in both modes
   * - electrical
     - open: slew over 0.32 ns on 6 pins at the slow corner, worst 0.400 ns at
       ``rebuffer13505/A``, and on 2 at the typical and fast corners
   * - bench, coverage
     - pass (16 of 16, 3 of 3) with the new cases
   * - mutants
     - pass: 93.3% (28 of 30) and 95% (19 of 20) in control
   * - drc
     - not run on the new grid

The structure and crossings checks, which failed in the first pass on the
bridge's crossings and the scan chain of ``reg_clk``, now pass.

Mutants
-------

The mutant check plants its faults in ``u_port0`` only, so a case that a
survivor needs must run on port 0. Three cases were added there:

* kept fails on four entries, with a different mark for each class, checked
  as each entry enters ``RUN``; posted numbers that reach a kept fail; rebinding,
  which drops the kept fails; and a new stream ID on an unbound entry, which is
  no binding and leaves the entry frozen;
* posted ordering while the release FIFO's occupied range crosses its wrap, and
  past 512 posted numbers, with held reads passed together;
* 24 completions frozen by a fail under their pass, which must all leave
  through a slow egress.

Each was seen failing on the mutated partition that it was written for. The
partition's own draw went from 80% (24 of 30) to 93.3% (28 of 30), and its
control draw from 70% to 90% (18 of 20).

Two survivors of the partition's own draw are still open:

* a verified TLP marked for discard for one cycle as it moves up a frozen
  queue (the verification bit of queue 11). With a slow egress the arbiter's
  held winner absorbs that cycle; a frozen queue drained at full egress rate
  should show it, and has not been tried.
* the guard that keeps a stream busy for one cycle after a TLP's last beat is
  stored, held in reset. A write that enters ``RUN`` in exactly that cycle is
  taken while the TLP is held. A race case that let the last beat go at set
  offsets after the request missed the cycle at offsets 7 to 9, and six tries
  cost about 5,000 cycles, more than the bench's 40 s allows.

Both were caught later by two more cases on port 0 (see "Top: slew ECO, port
hold margin and whole sign-off runs", section Bench cases for the last
survivors).

Two control survivors change nothing that the specification fixes: a shorter
guard count after a TLP discarded at ingress (the write may then be taken or
refused), and the sharing of the payload port between the read and discard
engines, for which the specification gives no rate.
