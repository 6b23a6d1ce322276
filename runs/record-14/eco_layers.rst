Run record-14, continued: the ECO's clock and decap reports and the layers it changed
=====================================================================================

These figures were measured on record-14's release build after the run,
and nothing was rebuilt. The ECO's final database and 1.0.4's final GDS and
DEF were copied into a clone of commit e965f81 with this change applied
(eco.mk, eco/flow/layer_diff.py). The copies have the run's md5 sums, for
example fb4cdefc4586230662e6d89061509c90 for the ECO's binner.odb. Every
command ran on four threads beside other work (OpenROAD 26Q2, ngspice-45,
KLayout 0.30.12 as a Python module, GNU Make 4.4.1).

Clock and decap reports on the ECO
----------------------------------

``make eco1-checks`` now starts with ``make eco1-clock-report`` and ``make
eco1-decap-report``. These run flow/clock_report.tcl (SS and TT, with the
final SPEF) and flow/decap_report.tcl on the ECO's final database as it
stands, so they never start the flow. They write
build/eco1/flow/reports/clock/final_SS.txt and final_TT.txt and
build/eco1/flow/reports/final/decap.txt, and they remove the old report
first.

Like 1.0.4's, the reports only report. The 60 ps skew goal is judged by the
targets check (``clock_skew``), and ``make signoff-1.0.4`` gives it the
final SPEF. ``make eco1-checks`` did not, so the ECO's skew was judged with
placement parasitics (50.5 ps in the release run's
build/eco1/checks/targets/targets.log), which is not the figure that the
goal holds 1.0.4 to. It now passes the final SPEF too::

  PASS   clock_skew        clk over 7185 pins: 59.1 ps at SS, limit 60 ps, SPEF

==========================================  ======================  ======================
Figure (own reports, final SPEF)            1.0.4                   1.1
==========================================  ======================  ======================
``clk`` skew at SS                          58.8 ps                 59.1 ps
``clk`` insertion at SS, min / mean / max   363.3 / 398.4 /         363.3 / 398.7 /
                                            422.1 ps                422.4 ps
port registers from the mean, SS            -20.8 to +0.5 ps        -21.1 to +0.3 ps
``clk`` pin slew at TT, max                 45.8 ps                 45.8 ps
``cfg_clk`` skew at SS                      3.5 ps                  3.4 ps
clock tree buffers                          3,056                   3,056
decap cells                                 58,269 (13,476.0 um2)   58,168 (13,454.3 um2)
decap capacitance at TT (extracted)         218.2 pF                217.8 pF
==========================================  ======================  ======================

The earliest and latest clock pins are the same as in 1.0.4: the bank 13
macro at the same arrival, and ``g_bank[11].u_bank.request_prim[6]_reg``,
now 0.3 ps later. The frozen check found the clock tree unchanged, and
where the 0.3 ps come from was not traced. The decap capacitance drops by
0.4 pF with the 101 decaps under new cells. The 1.0.4 figures are from the
release run's own reports (reports_1.0.4.txt), the ECO's from
reports_eco1.txt.

``make eco1-checks`` on the copy passed every own check in 12 min 24 s
(excerpt_eco1_checks.txt). With the SPEF, the port registers read 21, 16 and
3 ps of skew (vertex, list, register), as for 1.0.4. With binner.spef and
binner.def moved away, ``make eco1-clock-report`` stopped at ``cannot read
file build/eco1/flow/final/binner.spef``, ``make eco1-decap-report`` could
not open the DEF, ``make eco1-checks`` exited with status 2 before any
check, and no report was left behind.

Layers
------

``make eco1-layers`` runs eco/flow/layer_diff.py on 1.0.4's final layout
(build/flow/final) and the ECO's (build/eco1/flow/final). It compares them
in three ways. Every GDS layer is XORed over the die in 20 um tiles and the
difference is merged. The routing of every net in the DEF is compared layer
by layer, where a segment, rectangle or via counts as one shape on each
layer that it touches. The placement is compared by cell kind. The report
is eco_layers.txt, and a run takes about two minutes.

======  ===========  ==============  ============  ============  ==========
Layer   Signal nets  Shapes removed  Shapes added  GDS XOR       XOR area
        changed      (DEF)           (DEF)         polygons      (um2)
======  ===========  ==============  ============  ============  ==========
M1      238          360             566           633           5.118
V1      238          360             566           916           0.297
M2      261          2,798           3,611         1,870         11.945
V2      258          1,333           1,675         2,944         0.954
M3      264          2,799           3,901         1,878         23.092
V3      161          391             755           1,124         0.486
M4      161          731             1,462         636           16.204
V4      64           60              169           229           0.132
M5      64           110             315           131           8.796
V5      14           9               32            41            0.031
M6      14           19              66            28            6.931
V6      6            3               11            14            0.014
M7      6            5               17            7             2.211
======  ===========  ==============  ============  ============  ==========

Every routing and via layer from M1 to M7 changed, and none is untouched.
In all, 267 signal nets changed, the same count as the frozen check's
rerouted nets, and the supply nets did not change. On M7 and V6 six nets
changed. One is ``_34472_``, the register output whose via was eco1-1's one
M7 change before any repair. The other five fed the input queue macro's
write data (``wd_in[76]``, ``[88]``, ``[96]``, ``[97]`` and ``[99]``) and
now end at the hold buffers that the repair put ahead of those pins, so the
repair at FF is what took the release run past the trial's single via.

The ECO added 115 cells and removed 40, and 101 decaps under new cells went
(90 in the patch, 11 in the repair, from the run's lists). The fillers were
laid again around them (585 added, 44 removed, 12 changed). In the GDS, the
base layers GCut, Active, LIG, LISD, V0, SDT and LVT differ. The well, fin,
gate, N select, P select and boundary layers do not, because the cells draw
them in the same pattern, fillers and decaps included. The labels on the
well pin, P_SUB pin and M1 pin layers differ only by the cells added and
removed.

The script was seen to fail on bad inputs (eco_layers_selftest.txt). The
start against itself gives no layer. A copy of the start's DEF with one M7
segment lengthened by 36 units gives exactly that net on M7 and nothing
else. A via that no LEF or DEF defines, a NETS header whose count does not
match, and a missing GDS each stop it with ``FAIL layer_diff`` and status 1.

Not checked, or open
--------------------

- ``make eco1-layers`` only reports, and it is not part of ``make
  eco1-checks``, since the configuration holds no layer (Untouched layers
  in the specification).
- The XOR counts merged polygons with no tolerance, so one rerouted net can
  give several polygons, and touching changes give one. Labels are compared
  by text and place only. The DEF comparison takes shapes as written, so a
  segment that is split in two counts as changed.
- The runs table's record-14 row gives no skew. The ECO's own figure is
  59.1 ps.
