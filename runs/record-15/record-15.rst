Run record-15: make signoff with all three levels from a clean checkout
=======================================================================

A fresh clone of commit d34d100 with an empty build folder, on a machine
new to this project (same tool versions as the earlier runs: OpenROAD
26Q2, Yosys 0.69, KLayout 0.30.8, Verilator 5.046). ``make signoff`` built
release 1.0.4 at eight threads with the 1.1 GHz grade beside it at six,
then the release 1.1 ECO beside the grade's sign-off. It took 13,889 s
(3 h 51 min) in all; release 1.0.4's final database was written 6,833 s
after the start and the ECO's 5,034 s after that.

First run
---------

=====================  ==============================================  =============================
Level                  Sign-off                                        Own checks
=====================  ==============================================  =============================
release 1.0.4          SIGNOFF PASS, 29 checks                         all passed
release 1.1 (ECO)      SIGNOFF PASS, 30 checks                         all passed but
                                                                       ``eco1-release-check``
1.1 GHz grade          SIGNOFF OPEN, 26 passed; open: bench,           all passed, the directed
                       coverage, mutants, gatesim (the testbench       clear test among them
                       rows on signoff/pending)
=====================  ==============================================  =============================

``make signoff`` exited 2, because ``make eco1-release-check`` failed on
release 1.1's GDS (excerpt_first.txt)::

  build/eco1/flow/final/binner.odb: OK
  build/eco1/flow/final/binner.gds: FAILED
  build/eco1/flow/final/binner.v: OK

The GDS writer stores the time of writing in the BGNLIB and BGNSTR records
(2026-12-24 19:52:24 in this file), so no fresh write can match record-14's
md5 sum of its own file. The sum had passed in run eco1-2 only because that
run kept record-14's GDS (see the correction in eco1-2.rst). With the dates
left out, the GDS of release 1.0.4 written here has record-13's sum,
33fa54590d65654574b1fa5471c707e9 (runs/record-13/repeat.txt), so the
layout writes the same on this machine.

Fix: eco/flow/gds_digest.py digests a GDS with those dates left out and
fails on a file that is cut short, has a malformed record or no ENDLIB;
``make eco1-release-check`` keeps the byte-for-byte check of the final
database and netlist against record-14 and compares the GDS's digest with
this run's, 6dc09d35b8d74f7a4c138c2674fd9fde (eco/counter_clear/
release1.1_gds.md5). Record-14's GDS is not kept, so its own digest could
not be taken; its final database and netlist have the same md5 sums as
this run's. The check was seen to pass on a copy with new dates and to fail
on a copy with one coordinate byte changed and on a copy cut short
(gds_check.txt).

Second run
----------

The clone was moved forward to the fix (commit 6ed480b), and
``make eco1-release-check`` passed. ``make signoff`` then ran again in the
same build folder, with every stage up to date by its stamps, so only the
three sign-off runs and the own checks ran (excerpt_second.txt).

It exited 0 after 3,095 s: SIGNOFF PASS for release 1.0.4 (29 checks) and
release 1.1 (30 checks) with every own check, the release check giving
OK for the final database and netlist and "OK (dates left out)" for the
GDS, and SIGNOFF OPEN for the grade with the same four open rows and every
own check passing. The exit status does not count the grade's open rows,
since ``signoff run`` exits 0 on SIGNOFF OPEN.

Figures
-------

Every figure that the three sign-off runs record equals runs/signoff.csv
(the record check passed in all three), so release 1.0.4, release 1.1 and
the grade repeat runs record-13, record-14 and fast-2: setup at SS +30.0,
+30.4 and +9.8 ps (func), hold at FF +7.0 ps in every level and mode. The
md5 sums of the final databases, netlists and GDS are in md5.txt. The
databases of 1.0.4 and 1.1 have the sums of record-13 and record-14.
fast-2 kept no sum of the grade's database; this run's is
9ba313459db309d19bce244fa339b783.

Not run here: ``--release`` runs (the grade's open rows would fail them),
and no layout picture, since the three layouts are those of record-13,
record-14 and fast-2.
