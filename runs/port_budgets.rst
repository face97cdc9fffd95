Port budgets: boundary registers beside their pins and budgets by intent
========================================================================

The signed-off top leaves four partition port groups over their budgets in the
northern contexts (eg_data 505.1, eg_hdr 468.9 and eg_t 415.8 ps against 380 ps
outside u_port3, ig_ready 475.9 ps against 460 ps outside u_port0). These runs
looked for the cause and tried fixes on the top alone, with the partition as
signed off. None of them is in the flow yet: each was a full top layout in a
scratch build, judged by flat timing and its budget report. No sign-off run was
made on them.

Cause
-----

The worst bits had positive slack in the top (+9.0 ps flat on eg_data[475] of
u_port3), so no repair worked on them. The top times the partition from its real
timing view, in which the egress data leave about 100 ps before their budget, and
it spends that time on weak repeaters: the path from the partition's output
driver to the station took 438 ps, of which 191 ps in a BUFx2 at the end of a
79 um detour round the spine's top corner. The station's clock gate enables also
met long setups (77 ps for ICGx8DC, against about 40 ps for the plain gates).

Tries
-----

All figures are from flat timing of the routed levels, worst context of each
group, in ps outside against the budget.

.. list-table::
   :header-rows: 1

   * - Layout
     - eg_data
     - eg_hdr
     - eg_t
     - ig_ready
     - other groups over
     - flat hold, func / shift (ps)
   * - signed off (e8eacfc)
     - 505.1
     - 468.9
     - 415.8
     - 475.9
     - none
     - +2.1 / +0.8
   * - northern egress stations in the strip's lower band
     - 505.2
     - 452.2
     - 332.4
     - 480.6
     - eg_sop, eg_valid, rst_n, scan_out
     - -8.6 / -0.2
   * - budgeted view, DC clock gates barred
     - 410.9
     - within budget, not kept
     - within budget, not kept
     - within budget, not kept
     - none
     - -6.1 / -5.4
   * - as above, outputs also charged for their own net, 18 ps port hold margin
     - 374.2
     - 371.2
     - 305.4
     - 431.9
     - ig_data 450.9
     - -1.0 / +1.1
   * - as above with the lower-band egress stations
     - 360.2
     - 327.1
     - not read
     - not read
     - scan_out 392.9
     - +2.1 / +2.1
   * - inputs read from the middle of the tree latencies, 20 ps hold margin
     - 416.9
     - 382.7
     - 259.6
     - 386.7
     - none
     - +2.1 / -1.7
   * - as above with the lower-band egress stations
     - 373.8
     - 383.9
     - 275.1
     - 405.6
     - none
     - +2.1 / +2.1

The budgeted view is the partition's slow view with every budgeted port moved
out to the time that its budget leaves the partition (outputs at the mean clock
latency plus the period less uncertainty and budget, inputs with the setup that
leaves the outside its budget), read by the top's layout in place of the real
view. It takes the groups from up to 125 ps over to within a few picoseconds,
and the last layout misses only eg_hdr, by 3.9 ps, with flat hold met. Moving the
egress stations alone changed nothing, because the bits still had slack.

Partition side
--------------

The partition's own reports show where the other half of the problem sat. On
the signed-off partition the worst egress data bit left the partition about
300 ps after the mean clock arrival, of a 741 ps period. Its path started at a
pin mux select register, ``u_release.u_egress.pin_select[26]`` at (62, 66) um,
and ran to ``eg_data[421]`` at (0, 254) um: a fan-out of 20 through a BUFx2, the
OAI22 of the mux, then a 65 ps port buffer driving 37 fF of wire to the pin. The
two output entries that feed the mux had their centroid at (97, 173) um, against
pins from 214 to 263 um. The verdict input registers stood about 100 um south of
their pins (centroid near (10, 90) um against pins at 197 to 200 um), and the
ingress data registers at (76, 191) um. The header entries, ``ig_ready`` and the
configuration registers were already beside their pins. Nothing held them there:
placement followed the registers' other connections (the SRAM read data and the
scheduler's selects), and the 380 ps budget still left the partition time, so no
repair pulled them west.

Fix
---

Each port group now has a region on the west edge, filled with the registers
and gates between its ports and the first registers behind them (egress 3,142
cells, ingress 1,981, the others under 70), stacked in pin order 3 um in from
the edge and sized for 40% fill. The regions guide placement and are released
before the clock tree. A first try that kept them through the clock tree left
the hold buffers of the ingress registers no room (``No room was found in the
rows for more hold cells``, fast hold -21.2 ps on ``skid_data[495]``), and a
second with the regions released still lost up to 5 ps of hold in detailed
routing, which a hold ECO on the extracted routes now takes back. A third try
added a 10 ps setup margin to the partition's repairs, for a path that flat
timing read 5.6 ps worse than the partition alone. It cost the input registers
their hold (fast hold -13.2 ps on ``skid_count[0]``) and was taken back.

With the registers at their pins the worst egress data path, still from a mux
select register, leaves about 190 ps after the mean clock arrival: clock to
output, the select's buffer, the mux and the port buffer, with a wire of a few
micrometres.

Budgets
-------

Each budget is the worst context that flat timing measured on the three top
layouts against a budgeted view (the last three rows of the table above), plus
40 ps for the spread between such layouts, rounded up to 10 ps. Where the
existing budget was already higher and the partition met it, it stayed.

.. list-table::
   :header-rows: 1

   * - Port group
     - Worst measured
     - Budget, before
     - Budget, now
   * - ``eg_data``, ``eg_hdr``, ``eg_sop``, ``eg_eop``, ``eg_t``
     - 416.9 ps (``eg_data``)
     - 380 ps
     - 460 ps
   * - ``ig_ready``
     - 431.9 ps
     - 460 ps
     - 480 ps
   * - link inputs (``ig_*``, ``eg_ready``, ``vd_*``)
     - 450.9 ps (``ig_data``)
     - 450 ps
     - 500 ps
   * - ``rst_n``
     - 132.8 ps
     - 150 ps
     - 180 ps
   * - ``scan_in``
     - 275.0 ps
     - 310 ps
     - 320 ps
   * - ``scan_out``
     - 357.6 ps
     - 370 ps
     - 400 ps
   * - ``eg_valid``, ``eg_sid``, configuration, status, errors, counters
     - within the old budget by more than 40 ps
     - 510, 450, 450 ps
     - unchanged

Before and after
----------------

Flat timing of the routed levels, worst context of each group, in ps outside
against the group's budget. "Before" is the signed-off layout of e8eacfc, and
"after" the layout of 853862c, with the boundary regions in the partition, the
budgets above and the top laid out against the budgeted view.

.. list-table::
   :header-rows: 1

   * - Group
     - Before (budget)
     - After (budget)
   * - ``eg_data``
     - 505.1 (380), over
     - 377.0 (460)
   * - ``eg_hdr``
     - 468.9 (380), over
     - 386.5 (460)
   * - ``eg_t``
     - 415.8 (380), over
     - 330.3 (460)
   * - ``eg_sop``
     - 349.6 (380)
     - 313.4 (460)
   * - ``eg_valid``
     - 495.2 (510)
     - 427.9 (510)
   * - ``eg_sid``
     - 426.6 (450)
     - 388.6 (450)
   * - ``ig_ready``
     - 475.9 (460), over
     - 402.5 (480)
   * - ``ig_data``
     - 424.3 (450)
     - 390.4 (500)
   * - ``vd_sid``
     - 371.1 (450)
     - 392.9 (500)
   * - ``rst_n``
     - 149.1 (150)
     - 108.0 (180)
   * - ``scan_out``
     - 316.0 (370)
     - 358.7 (400)

Every group is within its budget in all four contexts (``every port group
within its budget in all four contexts``). The partition's own sign-off run
times every port against these budgets.

The report's fit range for ``ig_data`` (390 to 380 ps) does not close, because
flat timing reads the ingress data up to 336 ps inside the partition after the
mean clock arrival, where the partition's own timing with a 500 ps budget leaves
it 215.7 ps and meets it. Each of those paths meets setup in flat timing, so the
outside time is below its budget by more than the inside time is over. We have
not found why flat timing reads those inputs so much longer than the partition
alone.

Sign-off
--------

Both levels were run whole on the build of 853862c, the partition first, side
by side at 8 and 6 jobs. The partition's run passes.

::

    SIGNOFF PASS tog_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.005393 hold_slack_ns=0.00118 ... die_area_um2=52289 ...
    PASS  goals        1 of 1 items passed
    PASS  ir           drop/VDD 0.52143 % (at most 1)
    PASS  mutants      100 % of 30, 90 % of 20 in control

The top's run ran out of memory 25 minutes in, with the partition's beside it
(``Out of memory: Killed process ... python3``, 27 GB), after these checks had
passed: lock, size, structure, placement, design, crossings, grid, equiv,
macros, rtl, parasitics, electrical (13 of 13, slew included), slack (45 of 45)
and corners. Its timing reports give setup +14.6 ps and hold +4.6 ps over every
corner in both modes. The remaining checks were then started alone with
``--only``:

::

    PASS  gatesim      24 of 24 items passed, 1000 s
    PASS  power        4 of 4 items passed, 1085 s
    PASS  lvs          7 of 7 items passed, 1504 s
    PASS  ir           2 of 2 items passed, 1957 s   (VSS 1.83 %, VDD 1.51 %)
    PASS  routing      6 of 6 items passed, 2613 s

Clocks, constraints, DRC and the goals had not finished when the runs
were stopped to land this work, and the top's bench, coverage and mutants were
not run again on this build (the top bench passed 16 of 16 at 556aa78, on the
same RTL). So the top is not signed off on this build.

The scan shift passes through all 39 chains of the routed netlists (the spine's
six ``clk`` chains hold 3,409 to 3,410 flip-flops, ``reg_clk``'s chain 84, each
partition chain 3,699 or 3,700), the four-state reset check passes, and the
floorplan and scan checks of both placed levels pass.

The release build repeats these layouts byte for byte, and there the top's
whole run ends in SIGNOFF PASS as well (Release 1.0: sign-off from a clean
checkout).

Flat timing: two misses that were readings of the check
--------------------------------------------------------

Flat timing of the build of 853862c first read two misses, a hold miss of
-13.6 ps at the fast corner on the top's edge ingress stations
(``u_edge_ig1.skid_q[10]``) and a setup miss of -3.5 ps on
``u_port2/u_verdict.g_marks[2].mark_q[5]``. The same layouts, rebuilt from an
empty build at 0cc0b6b, gave the same figures to the tenth of a picosecond.
Both came from how the flat run read the design, and neither from the layout.

The hold miss came from the reference of the top's ports. The top's sign-off
counts its port budgets from the mean clock arrival at the top's own registers,
and leaves the partitions out, as doc/integration.rst gives it to the die. Read
flat, the SDC's helper took all 138,891 registers into that mean, the
partitions' 118,428 too, and it picked the register nearest the mean before the
wires were read. At the fast corner the top's 20,463 registers average 298.6 ps
and all of them 283.5 ps, and the register picked before the wires stood at
305.2 ps once they were read. The flat run now reads the wires first and takes
the reference from the top's registers alone, by the helper's own latencies.
Its report gives both means and the reference's own arrival:

::

    func   clk      fast        mean clock arrival  298.6 at the top's 20463 registers,  283.5 at all 138891; reference at  298.6
    func   clk      slow        mean clock arrival  432.7 at the top's 20463 registers,  411.7 at all 138891; reference at  432.7

The setup miss came from the timer. The path is inside the partition, and the
partition alone reads it at +29.9 ps. Flat timing read the launch and capture
clocks to within 0.1 ps of the partition alone, once the common part is taken
off, but the data 33.5 ps longer, all of it in seven gates behind
``live_q[13]``. Slews, loads and the delay calculation of each arc were equal in
both sessions (OA331x1's C1 to Y: 39.9 ps in, 1.10 fF, a table value of
35.2 ps). The flat session stored 44.3 ps for that arc, because the layout timer times
inputs of a gate that it finds carrying one signal as switching together, on a
netlist read from Verilog. Loaded from the partition's database it does not,
and neither does sign-off's timer, which takes each arc on its own. With that
setting off in the flat session (tools/README.rst), the path reads +30.3 ps, as
the partition alone does. Which inputs that timer counted as joint there was not
found. Loading the cells' LEFs first, or one corner a session, did not change
the reading. Each corner now has a session of its own anyway, as sign-off times
them.

.. list-table::
   :header-rows: 1

   * - Scene
     - First reading, setup / hold (ps)
     - Now, setup / hold (ps)
   * - slow
     - -3.5 / +20.5
     - +8.7 / +20.5
   * - fast
     - +156.2 / -13.6
     - +156.4 / +5.5
   * - shift_slow
     - +5374.3 / +20.5
     - +5352.8 / +20.5
   * - shift_fast
     - +6117.1 / -0.6
     - +6101.2 / +5.5

Both readings are of the build of 853862c rebuilt at 0cc0b6b, the second with
the flat run of f492eb7. The budget report still finds every port group within
its budget in all four contexts (eg_data 376.6 ps against 460, eg_hdr 374.9,
ig_ready 402.5 against 480). The verdict script fails on a report that lacks a
scene, on one given twice and on the first reading above:

::

    flat timing: FAIL, scene fast missing, scene shift_fast missing
    flat timing: FAIL, scene slow given twice, scene shift_slow given twice
    flat timing: FAIL, slow setup -3.5 ps, fast hold -13.6 ps, shift_fast hold -0.6 ps
    flat timing: PASS, worst setup +8.7 ps, worst hold +5.5 ps

The top's hold ECO keeps 40 ps more hold at the registers that its input ports
feed, set while the flat run counted the partitions into the reference. That is
more than flat timing now needs, and it costs about 8,500 hold cells, but the
margin stays, since the layout with it is the one signed off. A margin cut to
15 ps was written and not run.

A partition ECO that sized the ends under 12 ps of setup before its hold cells
was also tried in a scratch build. It took the partition's own setup from
+2.1 ps to +5.2 ps, all on the ingress port paths, and left the mark path
alone, since every path inside was already at +13.7 ps or more. It did not
bear on the flat miss, and was taken back.

Open
----

- Flat timing reads the ingress data up to 335 ps inside the partition after the
  mean clock arrival, where the partition's own timing with a 500 ps budget
  leaves 215.7 ps and meets it, so the budget report's fit range for ``ig_data``
  (390 to 380 ps) does not close. Each of those paths meets setup in flat
  timing. Not explained yet, and not changed by the two fixes of the flat run
  above.
