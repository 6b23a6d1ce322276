retime-14: the released databases timed at 909 ps
=================================================

Commit: the commit that adds this record. The final databases of record-14
(release 1.0.4 and release 1.1, with their SPEF) were read without change
and timed at SS with the grade's constraints (fast/constraints/, ``clk`` at
909 ps), one mode and corner a session, by paths.tcl in this folder
(OpenROAD, 4 threads). classify.py sorts the worst path of each endpoint
into the path classes of the specification's Release 1.2 section. A second
set of sessions swapped a list of 1,274 combinational cells on the failing
paths to their SLVT twins in memory (replace_cell) and timed again. Nothing
was written back.

::

    release 1.1:  cells 48412 flavours L 18695 R 29717 SL 0
                  before func SS setup WNS -60.6 TNS -4775.9 hold WNS 20.1 TNS 0.0
    release 1.0.4: cells 48337 flavours L 18658 R 29679 SL 0
                  before func SS setup WNS -61.0 TNS -4676.6 hold WNS 20.0 TNS 0.0

    release 1.1 with 1,274 cells in SLVT (2.6% of cells):
      after func SS setup WNS 11.0 TNS 0.0 hold WNS 20.1 TNS 0.0
      after func FF setup WNS 166.3 TNS 0.0 hold WNS 4.4 TNS 0.0
      after shift FF setup WNS 576.6 TNS 0.0 hold WNS 4.4 TNS 0.0
      after shift SS setup WNS 272.7 TNS 0.0 hold WNS 8.9 TNS 0.0

At 909 ps release 1.1 fails on 297 endpoints, and 801 cells lie on their
worst paths. Swapping the combinational cells among them to SLVT, with no
resizing or buffering, meets setup at SS with 11 ps to spare. It costs hold
at FF, which falls from +7.0 ps to +4.4 ps, below the 7 ps margin, because
the swapped cells also sit on short paths. The grade's flow therefore swaps
before its timing ECO, whose hold repair then runs on the swapped design.

A wider trial of 1,637 cells that included 21 launching flops took
functional hold at SS from +20.1 ps to +7.9 ps on a scan link, so flops,
clock gates and clock buffers are left out of the swap. Its setup at SS
ended at -23.9 ps, worse than the smaller list's, and was not analysed
further.

Not run here: routing. The wires are release 1.1's at 1.0 GHz, so these
figures are estimates of what SLVT alone reaches on the grade.
