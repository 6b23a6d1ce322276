record-7: make signoff from a clean checkout gives SIGNOFF PASS
===============================================================

``make signoff`` in a fresh clone of commit 40cc20f with an empty build
folder, eight threads: the flow to GDS, the hand-off views, the testbench,
the clock report, ``signoff run`` and the project's own checks
(``make checks``). The sign-off command passed 29 checks (5 had nothing to
judge), and every own check passed. excerpt.txt holds the lines of the log,
and clock_final_SS.txt and clock_final_TT.txt the clock report on the final
database.

::

    synth 61 s, 5_global_place 193 s, 8_cts 274 s, 8_shift_hold 50 s,
    9_global_route 144 s, 10_detail_route 1,503 s, 11_eco 1,051 s, final 60 s
    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS targets: 10 items on build/flow/final/binner.odb
    PASS   clock_skew        clk over 7185 pins: 59.5 ps at SS, limit 60 ps, SPEF
    PASS view-liberty: SS: every sampled port within 5 ps

The ECO stage ran its four passes, each routed in a session of its own. The
router did not stop on DRT-1231 in this run.

=====================  ==================  ==================  ===========
Pass                   Before (ps)         After (ps)          Cells added
=====================  ==================  ==================  ===========
func                   hold FF -8.2        hold FF -3.1        387
shift                  hold SS -32.9       hold SS +9.9,       46
                                           FF +2.0
func, second           hold FF +2.0        nothing to fix      0
shift, second          hold FF +2.0        nothing to fix      0
=====================  ==================  ==================  ===========

The shift pass found -32.9 ps at SS on the scan inputs now that its
constraints count the port budgets from sign-off's reference register, and
its buffers on the scan paths also mended the functional -3.1 ps.

Sign-off figures of the final database:

=====================================  ===============  ============
Figure                                 Result           Limit
=====================================  ===============  ============
setup, func, SS                        +38.4 ps         0
hold, func, SS / TT / FF               +13.9 / +8.5 /   0
                                       +2.0 ps
hold, shift, SS / FF                   +10.5 / +2.0 ps  0
port registers from the mean, SS       21.0 ps          50 ps
clock pin slew, TT                     40.3 ps          60 ps
static drop VDD / VSS                  1.90% / 2.18%    3%
power, TT, workload                    130.0 mW         none
DRC, LVS, router                       0, 0, 0          0
cell area                              7,123 um2        none
=====================================  ===============  ============

The project's clock report on the extracted final database: clk insertion
396.3 ps mean at SS, skew 59.5 ps over 7,185 pins (the goal is 60 ps), clock
pin slew 40.3 ps at TT, 6,043 hold buffers (4,033 on scan inputs, 1,684 on
logic gate inputs, 213 on macro inputs, 113 on D pins).

Unchecked here: the mutant check passed at 29 of 30, and its one survivor
is still bank 7's request_prim[13] inverted (rtl/bin_bank.sv:83), which the
tests of commit da80dcd did not kill. The clock skew passes with 0.5 ps to
spare.
