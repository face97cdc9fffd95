Top: port budgets against a budgeted view of the partition
==========================================================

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

Open
----

The best layout (budgeted view with the lower-band egress stations) still misses
one group by 3.9 ps, its own extracted timing against the budgeted view ends at
-25.9 ps, and it has had no sign-off run, so the flow stays as signed off and the
four groups stay listed as misses. Each layout took about 12 minutes; the
results move by up to 40 ps between runs that differ only in the budgeted view,
so the next step is to take the best settings to a whole sign-off run.
