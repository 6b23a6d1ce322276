record-5: clean-checkout run of f0e81b5 stopped in the ECO's detailed route
===========================================================================

``make signoff`` in a fresh clone of commit f0e81b5 with an empty build
folder, eight threads. Every stage up to detailed routing gave the same
figures as record-4 (the clock tree stage's summary was identical line for
line), and detailed routing again ended with 0 router violations.

The functional ECO added its hold buffers and started the incremental
route with the clock rules taken off. Eight threads gave a different
schedule from the six of eco-1, and the router stopped in its first
iteration:

::

    Completing 80% with 440 violations.
    [ERROR DRT-1231] Pin g_bank\[5\].u_bank.pending_data\[33\]_reg/SE does not have access point
    DRT-1231 on g_bank\[5\].u_bank.pending_data\[33\]_reg/SE, its net net3548 rerouted
    [INFO DRT-0199]   Number of violations = 440.    (every iteration to the last)
    [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00
    Error: eco.tcl, 271 ECO routing is not clean: 440 router and 0 antenna violations

The retry of record-4's fix ran, but the first call had already committed
the routes it had made, with their 440 markers, and the second call worked
only where a net had no wire: one net, which it routed at once. The markers
lay on the nets that the ECO had touched (shorts and spacing on M2 and M3),
which no iteration went back to.

Fix: before the retry, every net that the ECO touched loses its wire again,
as well as the net of the pin without access. The run's own release step
(``signoff run --release --record``) was refused at once, since a release
run compares the record and may not write it.

Not checked in this run: everything after the ECO.
