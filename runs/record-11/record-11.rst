Record-11: release 1.0.3, signed off from a clean checkout
==========================================================

``make signoff`` in a fresh clone of commit 6a30dda with an empty build
folder, eight threads, then ``make views`` and ``signoff run
signoff/binner.toml --release`` in the same folder, and last ``signoff run
--record``. Commit 6a30dda has the flow of record-10's commit 63ebea6 and
the runs/signoff.csv that ``--record`` wrote on record-10's build. The
sign-off command passed 29 checks (5 had nothing to judge), the release run
passed, and every own check passed::

    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS   clock_skew        clk over 7185 pins: 58.5 ps at SS, limit 60 ps, SPEF
    signoff rc=0
    release rc=0

``signoff run --record`` on this build folder passed and wrote
runs/signoff.csv unchanged. excerpt.txt and release_excerpt.txt hold the
lines of the logs, and
clock_final_SS.txt and clock_final_TT.txt the clock report on the final
database.

The run repeats record-10. compare.sh compared every database from the
placement to the final one, both SPEF files without their date line, the
DEF, the netlists, the LEF, the late and early Liberty views at SS, TT and
FF, the six SDC files, the clock arrival file, the technology LEF and the
GDS without its dates, and found all 29 equal (repeat.txt). Against
record-9's build folder the same script reports every file from the clock
tree on as different. The sign-off figures of the two runs are equal but
the RTL simulation's time, and so are the own checks' report lines. The
ECO stopped on DRT-1231 at the same pin as in record-10 and routed it in
the retry. The stages took longer than in record-10 (detailed route 1,994 s
against 1,763 s, ECO 1,573 s against 1,386 s), since an ECO trial at four
threads (run eco-2) ran beside them.

The figures are those of record-10 (runs/record-10/record-10.rst):
setup +30.1 ps in the functional mode and +369.9 ps in shift at SS, hold
+11.7, +9.3 and +5.0 ps at SS, TT and FF in the functional mode and +9.4
and +5.0 ps at SS and FF in shift, 19.7 ps of port-register spread at SS,
45.7 ps of clock pin slew at TT, clk skew 58.5 ps at SS over all register
and macro clock pins, 2,897 hold buffers, static drop 1.89% and 2.18%,
130.0 mW at TT, no DRC, LVS or router violation, 48,013 placed cells and
58,588 decap cells (219.1 pF).

Unchecked here: everything that record-10 leaves unchecked. The self-test
of the own checks ran on record-10's build folder, whose databases and
views are these.
