Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and
30 ps setup uncertainty. Placement runs use ideal clocks and placement
parasitics. Area is the core's.

=========  =======  ===================  =========  ========  =========  ========  =====  ===========
Run        Commit   Stage reached        WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=========  =======  ===================  =========  ========  =========  ========  =====  ===========
synth-1    acfc57f  synthesis (LANES 2,  n/a        n/a       n/a        n/a       n/a    n/a
                    3 and 4)
bench-1    2c843c5  RTL testbench,       n/a        n/a       n/a        n/a       n/a    n/a
                    coverage, mutants
place-1    acfc57f  detailed placement   +45.7      0.0       -9.9       0         n/a    44,951
record-1   b11b1f8  GDS, full sign-off   +34.9      0.0       -16.3      0         0      44,951
                    (SIGNOFF FAIL: 2
                    checks)
record-2   132af19  make signoff from   +30.2      0.0       -8.1       0         0      44,951
                    a clean checkout
                    (SIGNOFF OPEN)
place-2    (none)   detailed placement   -22.1      -45.0     n/a        0         n/a    41,263
                    at the frozen
                    outline
place-3    (this)   detailed placement   +5.9       0.0       -10.2      0         n/a    41,263
                    after the floorplan
                    review
=========  =======  ===================  =========  ========  =========  ========  =====  ===========

The overflow of place-1 comes from a trial global route with 25% of the
tracks held back, which the placement report runs. Hold is before any hold
repair. DRC is counted after detailed routing. record-1 ran the frozen RTL
with the clock tree and routing scripts as they stood before commit 7ef0795,
which committed them with a repair of the scan inputs added. The hold figure of record-1 is
the shift mode's at SS; the functional mode meets hold at every corner.

record-2 is ``make signoff`` run in a fresh clone of commit 132af19 with an
empty build folder: the whole flow to GDS (detailed route 1,123 s), the views,
the testbench, ``signoff run`` and the own scripts. Its verdict is SIGNOFF
OPEN: 27 checks pass, and slack (shift-mode hold, -8.1 ps at SS on two scan
input endpoints) and clocks (port skew 51.4 ps against 50, one clock pin's
slew 81.9 ps against 60 at TT) fail only on rows of signoff/pending. Of the
own scripts, the scan shift simulation (32 chains), the four-state run,
latency (19), throughput (969), SLVT share (0%) and chains pass, and the
outline target fails, as its pending row says. The lines of that output are
in route-1/record-2_excerpt.txt. Its functional timing is +30.2 ps setup at
SS and +23.9 and +3.7 ps hold at SS and FF, the drop 1.77% (VDD) and 2.06%
(VSS), the power 129.5 mW, with 0 router, DRC and LVS violations.
