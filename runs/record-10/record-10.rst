Record-10: scan chains by clock leaf, from a clean checkout
===========================================================

``make signoff`` in a fresh clone of commit 63ebea6 with an empty build
folder, eight threads, then ``make views`` and ``signoff run
signoff/binner.toml --release`` in the same folder. Commit 63ebea6 adds the
reordering of the scan chains by clock leaf after the tree (run cts-8) and
the decap capacitance report. The RTL and the testbench are those of
record-9.

The sign-off command failed on one check, ``record``, and the release run
on the same one. Every other check passed, and so did every own check::

    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 6894.1, recorded as 7119.9 (within 142)
            fail wire_length_um: 3.8519e+05, recorded as 3.6932e+05 (within 7.39e+03)
    SIGNOFF FAIL binner (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record check holds the main figures within 2% of runs/signoff.csv,
which was record-9's. The reordering took 3,096 hold buffers out (cell area
3.2% lower) and added about 20 mm of scan wire (wire length 4.3% higher),
so both moves are the change itself. ``signoff run --record`` on this build
folder passed and wrote runs/signoff.csv anew (release_excerpt.txt), and
commit 6a30dda holds that file. record-11 runs ``make signoff`` from a
clean clone of it.

excerpt.txt and release_excerpt.txt hold the lines of the logs,
clock_final_SS.txt and clock_final_TT.txt the clock report on the final
database, decap.txt the decap report. ``make checks-selftest`` of commit
6a30dda on this build folder showed every own check failing on its bad
input, 21 cases of 21 (selftest.txt), among them the two new ones: the
clock skew target on a SPEF with one clock net slowed, and the feed point
comparison on a moved point.

Figures
-------

The ECO had less to do than in record-9. Its first functional pass stopped
once on DRT-1231 (a scan enable pin of ``g_bank[7]``) and routed in the
second try, as the stage intends. The second passes found nothing to fix
and wrote the database unchanged.

=====================  ==================  ==================  ===========
Pass                   Before (ps)         After (ps)          Cells added
=====================  ==================  ==================  ===========
func                   hold FF -7.8        hold FF +1.0        247
shift                  hold SS -16.9,      hold SS +5.3,       33
                       FF -8.4             FF +5.0
func, second           hold FF +5.0        nothing to fix      0
shift, second          hold FF +5.0        nothing to fix      0
=====================  ==================  ==================  ===========

Sign-off figures of the final database, against record-9's:

=====================================  ===============  ===============  ============
Figure                                 Record-10        Record-9         Limit
=====================================  ===============  ===============  ============
setup, func, SS                        +30.1 ps         +36.5 ps         0
setup, shift, SS                       +369.9 ps        +371.6 ps        0
hold, func, SS / TT / FF               +11.7 / +9.3 /   +13.8 / +8.6 /   0
                                       +5.0 ps          +5.0 ps
hold, shift, SS / FF                   +9.4 / +5.0 ps   +6.8 / +5.0 ps   0
port registers from the mean, SS       19.7 ps          21.5 ps          50 ps
clock pin slew, TT                     45.7 ps          40.7 ps          60 ps
static drop VDD / VSS                  1.89% / 2.18%    1.90% / 2.18%    3%
power, TT, workload                    130.0 mW         130.0 mW         none
DRC, LVS, router                       0, 0, 0          0, 0, 0          0
cell area                              6,894 um2        7,120 um2        none
wire length                            385,186 um       369,322 um       none
placed cells                           48,013           51,111           none
=====================================  ===============  ===============  ============

The project's clock report on the extracted final database gives clk an
insertion delay of 398.4 ps mean at SS and a skew of 58.5 ps over 7,185
pins, against the 60 ps goal and 57.5 ps in record-9. The tree is the same
as record-9's, so the extra picosecond comes from the wires around it after
routing. The hold buffers fell from 5,993 to 2,897 on the final database:

==========================  ==========  =========
Hold buffers serving        Record-10   Record-9
==========================  ==========  =========
scan inputs (SI)            616         4,009
logic gate inputs           1,954       1,658
macro inputs                204         213
D pins                      123         113
==========================  ==========  =========

The largest group is now the logic gate inputs. cts-8 followed them at
global route and found that about two fifths lead to a macro input, whose
50 ps hold time a register one or two gates away cannot meet at FF, and
the rest to registers on other leaves.

The worst hold at FF, in both modes, is a scan link
(``u_record_queue.hold_data[81]_reg`` into the scan input of
``g_bank[15].u_bank.header_capture_reg``), at the ECO's 5 ps margin. The
worst shift hold at SS is ``scan_in[5]`` into its first flop's scan input
(+9.4 ps, record-9 +6.8 ps).

Decap cells and drop
--------------------

The detailed route stage placed 58,879 decap cells (13,596.3 um2) before
routing, and the ECO left 58,588 of them in place. From the kit's cell
netlists simulated with ngspice at TT (0.7 V, AC at 1 MHz), they add
219.1 pF between VDD and VSS with the layout-extracted netlists, or
161.1 pF with the schematic ones (decap.txt).

The kit's Liberty files hold no decap cell, so the decaps draw no current
in a static analysis. flow/drop.tcl on this build's databases, with the
same sources and activity, reads the same drop before and after them:

=============================  ==========  ==========
Database                       VDD         VSS
=============================  ==========  ==========
placement (7_place)            1.74%       1.98%
global route, no decaps        1.83%       2.19%
detailed route, 58,879 decaps  1.83%       2.19%
=============================  ==========  ==========

These are the estimate of commit 4f7c929's flow/drop.tcl (the commands of
``make drop-decap``), run in a scratch folder on links to the finished
databases while the run's ECO went on. The first
reading of the same databases, with ``scan_en`` at the timer's default
activity, gave 3.23% and 3.55% at global route, over the limit, against
2.69% and 2.98% on record-9's. The default activity toggled every scan
multiplexer, so the estimate moved with the chain order. The script now
holds ``scan_en`` low and sets the register outputs to a 10% toggle rate.
The sign-off command's drop on the final design (1.89% and 2.18%) uses the
workload's activity and is the figure that counts. Dynamic drop was not
measured.

Seen and left alone
-------------------

flow/finish.tcl reads both corners in one session, and its summary gives
hold at FF as +1.5 ps on ``lw_ready`` into ``u_output_packer.head_reg``
(record-9: +4.2 ps on the same path), where the sign-off command reads at
least +5.0 ps on every input at FF. The two sessions count the port delays
from different registers: the flow's from
``u_output_packer.g_pending[2].held_slot[13]_reg`` at both corners, the
sign-off command's, at FF, from ``g_bank[8].u_bank.request_prim[4]_reg``.
We did not trace the whole difference further. The summary is the flow's
own and judges nothing, and the integration notes give the sign-off
command's figures.

Unchecked here: the cause of the mirroring's dependence on the session,
inside the tool. The views carry no on-chip variation (up to +24.1 ps with
the derate at SS, excerpt.txt). The skew goal is met with 1.5 ps to spare.
