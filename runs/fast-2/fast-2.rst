fast-2: the 1.1 GHz grade to GDS and sign-off
=============================================

Commits: fast.mk as it stood from e4ee849 (placement) to f8b90ed (final
stage). Three faults stopped the run and were fixed in between, each run
restarting from the stage that it changed: the timing ECO's setup guard
stopped on port names (4edeae1), the recovery could not load both modes
(f3187fd), and the filler placer found no SLVT filler (f8b90ed). ``make
fast-signoff`` with 6 threads in one build folder, then ``signoff run
signoff/binner_fast.toml --record``. Release 1.0.4's final database, which
the grade's frozen check reads, is a copy of record-14's (md5
6df99d8f6e5b1db95426844e3ff20237).

Stage by stage (func at SS, the flow's own figures)::

    8_cts           after the tree -265.7 ps, after its repair +9.9 ps, hold +9.7 ps SS, +3.9 ps FF
    9_global_route  before repair -34.3 ps, after +1.3 ps; overflow none
    10_routed       setup WNS -12.8 ps, TNS -43.0 ps, 10 endpoints failing, all in the output packer
    10_detail_route SLVT 0 -> 50 of 48328 cells (0.10%), setup -12.8 -> +9.0 ps, one round, 31 s
    11_eco_timing   eight sessions, 512 cells added (hold and one slew repair), 3,065 s
    11_eco          recovery: SLVT 50 -> 30 of 48840 cells, setup +9.6 -> +9.8 ps, SS leakage of the cells 116.9 -> 115.8 uW
    final           func SS +9.8 ps setup, hold +14.2 / +11.5 / +7.0 ps at SS / TT / FF; shift hold +10.5 / +11.1 / +7.0 ps

The routed design missed by 12.8 ps where the plan expected about 60 ps
(run retime-14). The frozen repairs, given the 909 ps clock from the
start, sized the paths that release 1.1 had left at 1.0 GHz, so the swap
had only the output packer's ten endpoints left. The class report on the
routed design (slack_10_routed.txt) shows every class that the plan
named above +24 ps except the record queue into the packer.

Sign-off (excerpt_signoff.txt): SIGNOFF OPEN, 25 checks pass, and bench,
coverage, mutants and gatesim are open on signoff/pending::

    OPEN  bench        14 of 16 items passed
            fail run/test=registers: BENCH FAIL: no clearing write of 24 took effect in a cycle with 1 events
            fail run/test=cfg_reset: BENCH FAIL: read of 24: 00000151, expected 00000000 + 000002f0 (slot 18) - 000001a3 (slot 17) = 0000014d
    PASS  frozen       4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        10 of 10 items passed
    PASS  ir           2 of 2 items passed

Release 1.1's testbench, which is locked, fails two of its sixteen runs
at 909 ps, on the RTL and both netlists alike. Its case generator places
the counter events at ``edge * 10 - lead`` clk cycles from a cfg_clk edge,
and its replays take each clear to land on the same clk edge in every
replay. Both hold only when a cfg_clk period is exactly ten clk periods.
At 909 ps the clears land two to eight cycles later and drift by a cycle
between replays, so the sweep of clears finds no event to meet and one
tally is taken a cycle off. The same binary passes at 1.0 ns and fails at
0.95, 0.8 and 0.5 ns. Release 1.0.4's testbench on its own RTL passes the
same three runs at 909 ps. The RTL was checked apart from the testbench by
tests/counter_clear (``make fast-clear-check``): the register port and file
with random events on every counter input and 1,500 requests, at 909 ps
and 1.0 ns and two cfg_clk phases, found 0 errors, and the same test on a
copy with release 1.0.4's clear fails. The testbench is not changed here.

Release 1.1 at 1.0 GHz (record-14) against the grade at 1.1 GHz, sign-off
figures:

==============================  =====================  =====================
Figure                          Release 1.1, 1.0 GHz   Grade, 1.1 GHz
==============================  =====================  =====================
setup, func SS / TT / FF        +30.4 / +174.4 /       +9.8 / +118.7 /
(ps)                            +235.6                 +168.2
setup, shift SS (ps)            +363.8                 +207.8
hold, func SS / TT / FF (ps)    +20.1 / +12.0 / +7.0   +14.2 / +11.5 / +7.0
hold, shift SS / TT / FF (ps)   +8.9 / +12.0 / +7.0    +10.5 / +11.1 / +7.0
SLVT share                      0%                     0.06% (30 cells)
leakage at TT (mW)              2.49                   2.49
power at TT, workload (mW)      129.9                  142.3
cells placed                    48,412                 48,840
cell area (um2)                 6,924                  6,964
wire length (um)                385,976                387,604
static drop, worst rail         2.18% (15.3 mV)        2.39% (16.8 mV)
clock skew, own report (ps)     59.1                   51.8
insertion, clk at SS, mean      398.7                  382.5
(ps, own report)
hold buffers (own report)       3,227                  3,572
==============================  =====================  =====================

The leakage is the macros' almost entirely, and the cells' own share at SS
moved by 1.1 uW with the recovery (vt_recover.txt). The drop is within 0.1
points of the plan's estimate of 2.40%.

Not run here: ``make signoff`` from a fresh clone with all three levels,
and the grade's ``--release`` run, which the open rows fail.
