Views-4: Liberty views with the derate at every output load
============================================================

We ran this on a copy of the build folder of a clean ``make signoff`` of
commit 58f228b on eight threads, taken once its final database, SPEF and
views were written. First ``make view-liberty`` judged the views that the
clean build had written, with the new check. Then ``make views`` with the
new ``flow/views.tcl`` rewrote the views, and ``make view-liberty`` and
``make checks-selftest`` ran on them. Every step used four threads. Only the
views stage ran again, since the stamps of every other stage matched.

The views before this run were the nominal model of ``write_timing_model``
with one shift over each table, measured at the block's 4 fF output load.
The clock-to-output tables run over the load from 1.44 to 92.16 fF, and the
derates scale the output stage's delay, which grows with the load. At
92 fF the views therefore left out part of the derate, about 11 ps at SS.
The view check judged 4 fF only, so it did not see this.

``flow/views.tcl`` now times the outputs once more for every column of
their tables, with each port loaded to the column less the pin's own
capacitance, with the derates and without them. Each column takes its own
difference. The input and clock tree arcs keep their shifts, and the
transition tables stay nominal, since the derates do not change slews
(574.097 ps at ``lw_valid`` with 92 fF at SS, with and without them). The
new views differ from the old ones in the 654 clock-to-output tables of each
view and nowhere else. The LEF, the SDCs, the netlist, the nominal models
and the input slews came out byte-equal. Each corner's ``flow/views.tcl``
session took about 80 s on four threads, against about 70 s on eight
threads in the clean build.

The view check now also times every sampled output at its largest load,
the last column of its table less the pin's capacitance (91.86 to
92.00 fF), and judges it within 5 ps as at 4 fF.

===========  ========  =================================  =================================
Corner       Load      Before, worst difference (ps)      After, worst difference (ps)
===========  ========  =================================  =================================
SS           4 fF      +0.34 (``cfg_rdata[0]`` setup)     +0.34 (``cfg_rdata[0]`` setup)
SS           largest   +10.78 (``cfg_ack`` setup), FAIL   -0.79 (``lw_data[255]`` setup)
TT           4 fF      +0.34 (``lw_valid`` setup)         +0.34 (``lw_valid`` setup)
TT           largest   +7.00 (``cfg_ack`` setup), FAIL    -0.52 (``lw_valid`` setup)
FF           4 fF      +0.34 (``lw_valid`` setup)         +0.34 (``lw_valid`` setup)
FF           largest   +4.89 (``cfg_ack`` setup)          -0.37 (``lw_data[255]`` setup)
===========  ========  =================================  =================================

By interface at the largest load (ps):

======  =========  ================  ================
Corner  Interface  Before            After
======  =========  ================  ================
SS      vertex     +10.70            -0.49
SS      list       +10.63            -0.79
SS      register   +10.78            -0.57
TT      vertex     +6.94             -0.33
TT      list       +6.91             -0.52
TT      register   +7.00             -0.37
FF      vertex     +4.85             -0.23
FF      list       +4.85             -0.37
FF      register   +4.89             -0.27
======  =========  ================  ================

From runs/views-4/view_liberty_before.txt and view_liberty.txt::

   FAIL   SS/register       largest load  worst difference +10.78 ps, at most 5 (cfg_ack output setup at 92.00 fF: view 5609.03 ps, flat 5598.25 ps)
   FAIL view-liberty: SS: 3 interfaces differ by more than 5 ps (SDC load: 0, largest load: 3)
   PASS   SS/list           largest load  worst difference -0.79 ps, at most 5 (lw_data[255] output setup at 91.86 fF: view -65.46 ps, flat -64.67 ps)
   PASS view-liberty: SS: every sampled port within 5 ps at the SDC load and at the largest load

At 92.16 fF the derates add up to 48.6 ps to the late clock-to-output at
SS and take up to 43.2 ps from the early one, against 38.2 and 32.2 ps at
4 fF (``build/flow/reports/views/variation_SS.txt``, which now also gives
each output's last column). What the new views leave at the largest load is
the nominal model's own error, and in each worst case the view reads less
slack than the flat block.

The self-test passed 23 of 23 cases (runs/views-4/selftest.txt). The new
case writes both SS views again with one shift a table, the views'
difference from the nominal model at 4 fF plus the pin's capacitance,
taken between the two columns around it. Its tables came within 0.03 ps of
the views that the clean build wrote, and the check fails on them with
``SDC load: 0, largest load: 3``.

The check samples eight outputs. A copy of it with every one of the 295
functional outputs among the samples, run once on the new views, found them
within 0.44 ps at 4 fF and within 0.97 ps at the largest load at SS
(``lw_data[15]`` setup), 0.64 ps at TT and 0.46 ps at FF. That copy is not
part of the project.

Not checked: loads between the columns, where the timer interpolates. The
outputs that the check does not sample were judged in the one-off copy
only. The release views of record-13 (1.0.4) still hold one shift a table.
The sign-off command was not run on the new views.
