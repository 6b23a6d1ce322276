eco-3: flow timing one corner a session, and the ECO with a 7 ps margin
=========================================================================

Two parts, both on record-11's build (commit 6a30dda), in scratch folders.
The sign-off command was not run on anything that eco-3 wrote.

Where the flow's figures left sign-off's
----------------------------------------

Record-11's final summary (flow/finish.tcl) read functional hold at FF as
+1.5 ps and setup at FF as +224.8 ps, where sign-off read +5.0 and
+235.6 ps. Short sessions on record-11's final database and SPEF, at
four threads, timed the same constraints with both corners in one session and with one
corner a session, the SPEF read ahead of the SDC in both.

==================  ===========  ===============  =============  ===========
Mode, corner,       finish.tcl   Two corners,     One corner a   Sign-off
worst slack (ps)    (record-11)  SPEF before SDC  session        (record-11)
==================  ===========  ===============  =============  ===========
func SS setup       +30.1        +30.13           +30.13         +30.13
func SS hold        +11.7        +11.74           +11.74         +11.74
func FF setup       +224.8       +235.60          +235.62        +235.62
func FF hold        +1.5         +5.01            +5.01          +5.01
shift SS setup      n/a          +369.89          +369.89        +369.89
shift SS hold       n/a          +5.31            +9.38          +9.38
shift FF setup      n/a          +673.22          +673.22        +673.22
shift FF hold       n/a          +5.01            +5.01          +5.01
==================  ===========  ===============  =============  ===========

The parasitics were the same in every set-up: the flow's SPEF and
sign-off's differ only in the date line. Two causes were found.

- flow/finish.tcl read the SDC before the SPEF. The port budgets count
  from the register nearest the registers' mean clock arrival, which is
  chosen as the SDC is read, so it was chosen on unannotated clock nets.
- With two corners loaded, that register is chosen to be near the mean at
  both corners at once. For ``cfg_clk`` in shift mode it was
  ``request_wdata[7]_reg``, against ``request_wdata[0]_reg`` at SS alone,
  and the input hold on ``scan_in[31]`` read 4.1 ps worse than sign-off's.
  The ECO read the SPEF first, but both corners in one session, so its
  shift sessions repaired against this figure.

The flow now times one corner a session with the SPEF ahead of the SDC:
the ECO's edit and routing sessions (flow/eco.tcl, flow/eco_route.tcl)
and the final summary (flow/final_timing.tcl, SS, TT and FF in both
modes). A multi-mode set-up with one mode a corner (``define_scene``) was
tried and left: the SS scene came out unconstrained.

The ECO at one corner a session
-------------------------------

The ECO stage of the working tree (one session a mode and corner, SS
ahead of FF, ``hold_margin`` 7, the SS session's list of endpoints under
40 ps of setup kept free of hold buffers at FF), then flow/finish.tcl and
flow/final_timing.tcl, on record-11's ``10_detail_route.odb`` and SPEF at
eight threads (/var/cache/doronicum-bin/eco3/run.sh outside the
repository, the make rule's sessions in its order).

====================  ===============  ===============
Figure                record-11        eco-3
                      (5 ps margin)    (7 ps margin)
====================  ===============  ===============
hold, func, SS / FF   +11.7 / +5.0 ps  +20.0 / +7.0 ps
hold, func, TT        +9.3 ps          +11.9 ps
hold, shift, SS / FF  +9.4 / +5.0 ps   +7.8 / +7.0 ps
setup, func, SS       +30.1 ps         +30.0 ps
setup, shift, SS      +369.9 ps        +370.4 ps
cells added           280              604
routing tries         3                7
DRT-1231 retries      1                1
ECO time              1,573 s          2,844 s
====================  ===============  ===============

Record-11's figures are sign-off's. Those of eco-3 are the final summary's
(runs/eco-3/final_summary.txt), whose sessions read as sign-off does. The
ECO's summaries are in runs/eco-3/eco_summaries.txt and the worst path of
each mode and corner in runs/eco-3/worst_paths.txt.

Most of the added cells (565) are hold buffers of the functional session
at FF, which started from -7.8 ps. The second passes at FF added three
BUFx2 for pins that the first pass left at +6.8 ps. The SS sessions'
second passes had nothing to fix. No hold pin was left short for its
setup at SS. Each routing session takes seven minutes or so, however
small the edit, which is most of the ECO's time.
