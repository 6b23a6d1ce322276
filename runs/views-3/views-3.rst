views-3: Liberty views with the block's on-chip variation
==========================================================

``flow/views.tcl`` of commit 9a01f81 run once for each of SS, TT and FF on
a copy of record-11's final database, SPEF and input slews, at four
threads, then ``make view-liberty`` and ``make checks-selftest`` on that
copy (record-11's bench folder for the self-test). ``make views`` was not
run from a clean checkout, and the hand-off SDCs were record-11's.

Each view is ``write_timing_model``'s nominal model with every table
shifted by what the constraints' derates change on its arc, as the
integration notes describe under On-chip variation. The view check now
reads the views with the instance's cell derate set to 1 and judges them
against the flat routed block with its derates.

======  ======================================  ===============================
Corner  Record-11 views, worst difference (ps)  views-3, worst difference (ps)
======  ======================================  ===============================
SS      +24.1 (``vtx_tlast`` setup)             +0.34 (``cfg_rdata[0]`` setup)
TT      +18.1 (``vtx_tlast`` hold)              +0.33 (``lw_valid`` setup)
FF      +14.3 (``vtx_tlast`` hold)              +0.34 (``lw_valid`` setup)
======  ======================================  ===============================

Record-11's figures are those its check reported with the derate on both
sides, and views-3's are the check's judged figures
(runs/views-3/view_liberty.txt). The check's REPORT lines give the
difference when the chip leaves its own derates on the instance as well,
up to 38.3 ps at SS, since the variation then counts twice.

The self-test passed 22 of 22 cases (runs/views-3/selftest.txt). The new
case puts the nominal model in place of the late SS view, and the check
fails on all three interfaces.

The shift is constant over each table. It is exact at the block's 4 fF
output load and leaves about 11 ps of the last stage's delay change out at
92 fF on ``lw_valid`` at SS. The clock tree path arcs are shifted as well,
but the check does not compare them, since they do not enter the slack at
the pins. The script cross-checks their nominal values against
``report_clock_latency`` within 0.01 ps.
