record-12: the flow of 1.0.4 ahead of its views
=================================================

``make signoff THREADS=8``, ``make views THREADS=8`` and ``signoff run
signoff/binner.toml --release`` in a fresh clone of commit 32aeea0 with an
empty build folder, from 14:32 UTC. The commit holds the ECO of one corner
a session with the 7 ps margin, the final timing summary and the hand-off
SDC's own reference query, but not yet the Liberty views with the block's
variation. Run record-13 (commit 9a01f81) ran beside it from 15:16.

``make signoff`` gave SIGNOFF PASS (29 checks pass, 5 have nothing to
judge), the record check passed against 1.0.3's runs/signoff.csv, every own
script passed, and the release run passed. Its Liberty views were the
nominal ones, and its view check judged them without derates as before.

Its databases from placement to ``10_detail_route`` equal record-11's, and
all of them, the final database, SPEF, netlist, GDS and hand-off SDCs
equal record-13's. Only the six Liberty views differ
(runs/record-13/repeat.txt). runs/record-12/agreement.py, which compares
the flow's timing with sign-off's, was written for this run and used on
record-13's build.
