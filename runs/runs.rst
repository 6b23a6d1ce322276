Runs
====

One row for each run that decided something. Slack is at SS with 5% OCV and
30 ps setup uncertainty. Placement runs use ideal clocks and placement
parasitics. Area is the core's.

=========  =======  ===================  ========  =========  ========  ========  =====  ==========  =========  ========
Run        Commit   Stage reached        WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)  Skew (ps)  Hold
                                                              (ps)                                              buffers
=========  =======  ===================  ========  =========  ========  ========  =====  ==========  =========  ========
synth-1    acfc57f  synthesis (LANES 2,  n/a       n/a        n/a       n/a       n/a    n/a         n/a        n/a
                    3 and 4)
bench-1    2c843c5  RTL testbench,       n/a       n/a        n/a       n/a       n/a    n/a         n/a        n/a
                    coverage, mutants
place-1    acfc57f  detailed placement   +45.7     0.0        -9.9      0         n/a    44,951      n/a        n/a
record-1   b11b1f8  GDS, full sign-off   +34.9     0.0        -16.3     0         0      44,951      172.9      8,341
                    (SIGNOFF FAIL: 2
                    checks)
record-2   132af19  make signoff from    +30.2     0.0        -8.1      0         0      44,951      n/a        n/a
                    a clean checkout
                    (SIGNOFF OPEN)
place-2    (none)   detailed placement   -22.1     -45.0      n/a       0         n/a    41,263      n/a        n/a
                    at the frozen
                    outline
place-3    4c2a0aa  detailed placement   +5.9      0.0        -10.2     0         n/a    41,263      n/a        n/a
                    after the floorplan
                    review
cts-1      (none)   clock tree, stopped  -181.7    -1,930.8   -51.2     n/a       n/a    41,263      n/a        10,406
                    in hold repair
cts-2      (none)   global route         +7.9      0.0        +10.1     0         n/a    41,263      191.9 (a)  12,479
cts-3      (none)   clock tree, stopped  -223.5    -2,244.4   -53.3     n/a       n/a    41,263      n/a        10,768
                    in hold repair
cts-4      (none)   global route         +7.2      0.0        +10.0     0         n/a    41,263      102.2 (a)  13,603
route-2    (none)   detailed route,      n/a       n/a        n/a       n/a       n/a    n/a         n/a        n/a
                    stopped at the
                    mirrored banks'
                    pins
cts-5      (none)   global route         +5.8      0.0        +5.0      0         n/a    41,263      130.1 (a)  8,139
record-3   19d3509  detailed route,      +21.6     0.0        -4.9      0         0      41,263      106.4      8,294
                    stopped in the ECO
cts-7      (none)   global route         +6.4      0.0        n/a       0         n/a    41,263      55.4       8,768
record-4   22cfaad  detailed route,      +32.7     0.0        -8.1      0         0      41,263      55.2       5,622
                    stopped in the ECO
record-5   f0e81b5  detailed route,      +29.8     0.0        -8.3      0         440    41,263      n/a        n/a
                    stopped in the ECO
eco-1      7768cca  ECO on record-4's    +32.6     0.0        -8.3      0         0      41,263      58.4       5,622
                    database, GDS,
                    sign-off (SIGNOFF
                    FAIL: 1 check)
record-7   40cc20f  make signoff from    +38.4     0.0        +2.0      0         0      41,263      59.5       6,043
                    a clean checkout
                    (SIGNOFF PASS),
                    release
record-8   90d42d5  make signoff from    +33.0     0.0        +4.8      0         0      41,263      56.7       5,995
                    a clean checkout
                    (SIGNOFF PASS),
                    release
record-9   31ba1a0  make signoff from    +36.5     0.0        +5.0      0         0      41,263      57.5       5,993
                    a clean checkout
                    (SIGNOFF PASS),
                    release, repeated
cts-8      (none)   global route         +8.7      0.0        +4.5      0         n/a    41,263      55.1       2,621
                    (chains reordered
                    by leaf)
record-10  63ebea6  make signoff from    +30.1     0.0        +5.0      0         0      41,263      58.5       2,897
                    a clean checkout
                    (SIGNOFF FAIL:
                    record), release
                    run failed the same
record-11  6a30dda  make signoff from    +30.1     0.0        +5.0      0         0      41,263      58.5       2,897
                    a clean checkout
                    (SIGNOFF PASS),
                    release, repeats
                    record-10
eco-2      (none)   ECO with a 7 ps      +30.1     0.0        +7.0      n/a       0      41,263      n/a        n/a
                    hold margin on
                    record-10's routed
                    database
eco-3      (none)   ECO one corner a     +30.0     0.0        +7.0      n/a       0      41,263      n/a        n/a
                    session, 7 ps hold
                    margin, on
                    record-11's routed
                    database
views-3    9a01f81  Liberty views with   n/a       n/a        n/a       n/a       n/a    n/a         n/a        n/a
                    the block's
                    variation, from
                    record-11's final
                    database
record-12  32aeea0  make signoff from    +30.0     0.0        +7.0      0         0      41,263      58.8       3,218
                    a clean checkout
                    (SIGNOFF PASS),
                    nominal views
record-13  9a01f81  make signoff from    +30.0     0.0        +7.0      0         0      41,263      58.8       3,218
                    a clean checkout
                    (SIGNOFF PASS),
                    release 1.0.4,
                    repeats record-12
views-4    58f228b  Liberty views with   n/a       n/a        n/a       n/a       n/a    n/a         n/a        n/a
                    the derate at every
                    load, from rec14's
                    final database
eco1-1     (none)   counter-clear ECO    +30.4     0.0        +5.7      n/a       0      41,263      n/a        n/a
                    trials on copies of
                    1.0.4's databases,
                    before repair
record-14  e02943b  make signoff from    +30.4     0.0        +7.0      0         0      41,263      n/a        3,218
                    a clean checkout,                                                                           + 9
                    then the ECO
                    (SIGNOFF PASS with
                    --release), release
                    1.1
fast-1     e4ee849  detailed placement   -68.1     -2,510.3   -10.2     0         n/a    41,263      n/a        n/a
                    of the 1.1 GHz
                    grade
retime-14  f4d764b  record-14's final    -60.6     -4,775.9   +20.1     n/a       n/a    41,263      n/a        n/a
                    databases timed at
                    909 ps
fast-2     0b99762  the 1.1 GHz grade    +9.8      0.0        +7.0      0         0      41,263      51.8       3,572
                    to GDS and sign-off
                    (SIGNOFF OPEN:
                    testbench rows)
eco1-2     8d248e8  release 1.1's ECO    +30.4     0.0        +7.0      0         0      41,263      59.1       3,227
                    rebuilt on
                    record-14's 1.0.4
                    (SIGNOFF PASS, md5
                    sums as record-14)
record-15  d34d100  make signoff from    +30.4     0.0        +7.0      0         0      41,263      59.1       3,227
                    a clean checkout,
                    all three levels
                    (1.0.4 and 1.1
                    SIGNOFF PASS, the
                    grade OPEN), ECO
                    release check
                    fixed for GDS
                    dates
=========  =======  ===================  ========  =========  ========  ========  =====  ==========  =========  ========

Skew is the project's own figure (flow/clock_report.tcl) over every register
and macro clock pin of ``clk`` at SS, at global route where the run reached
it. The figures marked (a) were read after the clock tree with the
platform's clock wire estimate, which cts-6 found to read about 49 ps more
than global route. Hold buffers count both modes' repairs before detailed
routing (eco-1: record-4's count). For record-7 to record-13 they are
counted after the ECO, on the extracted final database, by the project's
clock report. For the cts runs, WNS and hold are after the clock tree's
timing repair (cts-1 and cts-3: before it, since the repair stopped), and
hold is the worst of SS and FF (cts-8: at global route). record-3 and
record-4 give the figures after detailed routing, before the ECO; DRC there
is the router's count. cts-6 read record-3's tree and has no row of its own.
For eco-1 and record-7 to record-13, WNS and hold are the sign-off command's
(hold: eco-1's shift mode at SS, the records' worst over both modes and all
corners), DRC is the deck's count and skew is read on the extracted final
database. record-5's DRC is the router's count of markers left in the ECO,
and so is eco-2's, whose figures are the ECO's own after its last routing.
eco1-1's figures are trial A's after the patch's routing, before any
repair (hold at FF, func). record-14's are the sign-off command's on the
ECO's final database, and its hold buffers are record-13's and the nine
that the ECO added. Its ``make signoff`` ran 1.0.4 from a fresh clone of
58f228b and the ECO after ``git pull`` to the release commit's files
(record-14.rst).
fast-1 and retime-14 time at 909 ps. fast-1's figures are the placement
report's (ideal clocks, hold at SS before any repair); the frozen clock
tree stage run by hand on it met +9.9 ps. retime-14's are release 1.1's
final database timed again with its SPEF (hold at SS, func). fast-2's
are the sign-off command's on the grade's final database (hold: the worst
over both modes and all corners), with skew and hold buffers from the
project's clock report on the same database.
eco-3's figures come from its final summary, timed one corner a session as
sign-off times them. Its ECO added 604 cells to record-11's routed design,
against 280 in record-11.
record-6, a clean checkout of 316a46e, was stopped in detailed routing once
record-5's database had shown that its ECO would stop on DRT-1231 too.
route-2 ran the detailed route on cts-4's global route and stopped on pins
of the mirrored south banks that lay off the M4 tracks. Its record gives no
timing figures.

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
