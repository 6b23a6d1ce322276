eco-2: the ECO with a 7 ps hold margin
======================================

The ECO stage of commit 6a30dda with its hold margin raised from 5 to 7 ps
(``set hold_margin 7`` in a scratch copy of flow/eco.tcl), run on
record-10's ``10_detail_route.odb`` and SPEF at four threads in a scratch
build folder, with the make rule's four passes and its retry after
DRT-1231. The final stage, the GDS and the sign-off command were not run
on its database, so none of its figures is signed off.

The reason to try it: the flat timing of a block inside a chip read hold
4 to 6 ps worse than the block alone (``signoff help closing``), and
record-10 meets hold at FF with exactly the ECO's 5 ps margin in both
modes.

============================  ================  ================
Figure, after the four        record-10         eco-2
passes                        (5 ps margin)     (7 ps margin)
============================  ================  ================
hold, func, FF                +5.0 ps           +7.0 ps
hold, func, SS                +11.7 ps          +20.0 ps
hold, shift, SS / FF          +5.3 / +5.0 ps    +8.2 / +7.0 ps
setup, func, SS               +30.1 ps          +30.1 ps
cells added, func pass        247               569
cells added, shift pass       33                39
second passes                 nothing to fix    nothing to fix
router violations             0                 0
DRT-1231 retries              1                 1
ECO time                      1,386 s           2,636 s
                              (8 threads)       (4 threads)
============================  ================  ================

The figures are the ECO's own, on the parasitics that its last routing
session extracted. Record-10's are from the same reports of its build.

The stage needed no change but the margin, and the second passes found
nothing left. The margin was not raised for release 1.0.3: that needs a
clean-checkout run of the changed commit with its record and release runs,
over two hours, which has not been made.
