record-4: clean-checkout run of 22cfaad stopped in the ECO's detailed route again
=================================================================================

``make signoff`` in a fresh clone of commit 22cfaad with an empty build
folder, eight threads. The clock tree of cts-7 was built, and every stage up
to detailed routing finished.

::

    synth 64 s, 5_global_place 220 s, 8_cts 285 s, 8_shift_hold 47 s,
    9_global_route 162 s, 10_detail_route 1,804 s
    8_cts: clock gates given an output buffer 95, long leaves given a second buffer 6,
    delay buffers 2,005
    9_global_route: setup +7.4 ps (SS), hold +14.5 ps (SS), +3.4 ps (FF), no overflow
    10_detail_route: 0 router violations, 0 antenna violations, 58,214 decap cells (13,356 um2)
    11_eco func, before the ECO: setup +32.7 ps (SS), hold +1.7 ps (SS), -8.1 ps (FF),
    377 hold endpoints; 361 hold buffers added
    [ERROR DRT-1231] Pin g_bank\[7\].u_bank.request_prim\[6\]_reg/SE does not have access point
    DRT-1231 on g_bank\[7\].u_bank.request_prim\[6\]_reg/SE, its net net3530 rerouted
    [INFO DRT-0199]   Number of violations = 3807.    (iterations 4 to 10)
    [ERROR ODB-0269] Unable to open $reports/${mode}_drc.rpt-10.rpt to write markers

The clock report on the globally routed database (flow/clock_report.tcl,
global-route parasitics) met every clock target of the specification:

=====================================  ==========  ==========
Figure                                 SS          TT
=====================================  ==========  ==========
clk insertion, mean (ps)               446.2       330.6
clk skew over 7,185 pins (ps)          55.2        44.9
clock pin slew, worst (ps)             55.7        53.8
port registers against the mean (ps)   -22.1 to    -19.5 to
                                       -8.8        -6.1
hold buffers                           5,622       5,622
=====================================  ==========  ==========

Of the 5,622 hold buffers, 3,851 drive a scan input, 1,447 a logic gate's
input, 213 a macro input and 111 a flop's D pin. record-3's tree needed
8,294.

Two faults stopped the ECO. The retry after DRT-1231 worked as intended,
but the routing command was handed to ``tee`` in braces, so the report
name reached the router unsubstituted and the router could not write its
markers. And the router did not converge: it stayed at 3,807 markers from
the fourth iteration on, 2,603 of them M1 spacing between the pins of
clock delay cells (clkdelay) and the VDD and VSS rails. In scratch runs on
this run's routed database, a plain rerun of the router with no change at
all gave the same 3,779 markers at its first iteration, and the same rerun
with the 1,253 clock nets' non-default rules (CTS_NDR_*, double spacing)
taken off gave none. The router, rerun on a loaded database, applies the
clock rule to the clock cells' own pins, which no route can change. In the
first detailed route the same database had 1 M1 marker at the first
iteration and 0 at the end.

Fix (commit f0e81b5): the ECO takes the non-default rules off before its
detailed route (the clock wires keep the spacing they were routed with),
and builds the routing command as a list.

Not checked in this run: the ECO's result, the final database, the GDS, the
views and the sign-off command.
