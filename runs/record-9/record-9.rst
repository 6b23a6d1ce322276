Record-9: early Liberty views and a repeatable layout, signed off from a clean checkout
=======================================================================================

``make signoff`` in a fresh clone of commit 31ba1a0 with an empty build
folder, eight threads, then ``make views`` and ``signoff run
signoff/binner.toml --release`` in the same folder, and last ``signoff run
--record``, which wrote runs/signoff.csv. The sign-off command passed 29
checks (5 had nothing to judge), the release run passed, and every own
check passed. excerpt.txt and release_excerpt.txt hold the lines of the two
logs, and clock_final_SS.txt and clock_final_TT.txt the clock report on the
final database.

::

    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS   clock_skew        clk over 7185 pins: 57.5 ps at SS, limit 60 ps, SPEF
    PASS   SS/list           worst difference -0.31 ps, at most 5 (lw_valid output hold: view 195.55 ps, flat 195.86 ps)
    release rc=0

Commit 31ba1a0 changes two things against record-8's commit. The RTL and
the testbench are unchanged.

Early Liberty views
-------------------

OpenSTA's ``write_timing_model`` gives each clock-to-output arc one delay,
taken from the late arrival at the output. Record-8's view check printed
what that does to hold at the outputs: the views read up to 241.2 ps more
hold slack at SS than the flat block (``lw_data[255]``), and 133.9 ps at
FF, so a hold miss at the chip's registers behind the block's outputs would
not show through the views. flow/views.tcl now writes a second view at each
corner, ``binner_CORNER_early.lib``, for ``read_liberty -min``. Its
clock-to-output tables are the late view's lowered, for each output and
edge, by the gap between that output's late and early arrival, measured in
the same session without derates. The view check reads both views and now
judges output hold with the rest.

======================================  ====================  ==================
Worst view against flat, output hold    Record-8 (late view)  Record-9 (early
                                                              view)
======================================  ====================  ==================
SS                                      +241.2 ps             within 0.31 ps
TT                                      +169.2 ps             within 0.31 ps
FF                                      +133.9 ps             within 0.31 ps
======================================  ====================  ==================

The self-test (``make checks-selftest`` on record-9's build folder) shows
the check failing on the late SS view read with ``-min`` in place of the
early one: all three interfaces differ, by up to 242.6 ps::

    FAIL   SS/list           worst difference +242.57 ps, at most 5 (lw_data[255] output hold: view 335.28 ps, flat 92.71 ps)

The same self-test run reported one case of its own as failed, the targets
check on a missing SPEF. The check did fail there, with ``FAIL
parasitics        cannot read build/checks/selftest/missing.spef``, but
the self-test looked for that line with a single space after ``FAIL``,
which the check's aligned columns never print. The pattern now allows the
columns. Run again on record-9's build folder with that fix, the self-test
passed all 20 of its cases.

Repeatable layout
-----------------

Record-7 and record-8, from the same RTL and flow at eight threads, gave
the same logs up to the clock tree stage's last legalization, and there
``optimize_mirroring`` mirrored 17,646 and 17,650 cells. Two copies of that
stage, run side by side on record-8's ``7_place.odb``, wrote the same
placement after every step (tree, repair_design, setup repair, hold repair,
detailed placement, compared as sorted lists of each cell's master,
location and orientation) and then differed after the mirroring::

    detA: [INFO DPL-0020] Mirrored 17650 instances
    detB: [INFO DPL-0020] Mirrored 17647 instances

Run on a database just read, the same command mirrored the same cells in
three runs at eight threads and three at one thread. Its result after the
tree's repairs therefore depends on the session's earlier work, not on its
input. We did not read the tool's source for the cause. The mirroring now
opens flow/shift_hold.tcl, right after the database is read. Two copies
each of the shift hold stage, global route and detailed route, run from
record-8's databases, gave byte-equal databases.

To check the whole flow, a second fresh clone of 31ba1a0 ran ``make views``
at eight threads beside record-9. Every database from the clock tree to
the final one, the DEF, the netlist, the LEF, the late and early Liberty
views at SS and FF, the SDC of both modes at SS, and the GDS apart from its
dates were equal. The TT views, the other SDC files and the SPEF were not
compared (repeat.txt, written by
compare.sh, which was seen to report every database from the clock tree on
as different against record-8's build folder, and to stop with an error on
its missing early views). The clock tree stage now writes a
database before mirroring, so its own clock report and record-8's differ
slightly in HPWL terms only.

Figures
-------

The ECO worked as in record-8, with four passes and no retry of the router.

=====================  ==================  ==================  ===========
Pass                   Before (ps)         After (ps)          Cells added
=====================  ==================  ==================  ===========
func                   hold FF -7.7        hold FF -2.8        361
shift                  hold SS -33.0,      hold SS +5.8,       26
                       FF -27.9            FF -2.8
func, second           hold FF -2.8        hold FF +5.0        4
shift, second          hold FF -2.1        hold FF +5.0        1
=====================  ==================  ==================  ===========

Sign-off figures of the final database, against record-8's:

=====================================  ===============  ===============  ============
Figure                                 Record-9         Record-8         Limit
=====================================  ===============  ===============  ============
setup, func, SS                        +36.5 ps         +33.0 ps         0
setup, shift, SS                       +371.6 ps        +354.0 ps        0
hold, func, SS / TT / FF               +13.8 / +8.6 /   +13.6 / +8.5 /   0
                                       +5.0 ps          +5.0 ps
hold, shift, SS / FF                   +6.8 / +5.0 ps   +4.8 / +5.0 ps   0
port registers from the mean, SS       21.5 ps          21.6 ps          50 ps
clock pin slew, TT                     40.7 ps          41.1 ps          60 ps
static drop VDD / VSS                  1.90% / 2.18%    1.90% / 2.18%    3%
power, TT, workload                    130.0 mW         130.0 mW         none
DRC, LVS, router                       0, 0, 0          0, 0, 0          0
cell area                              7,120 um2        7,120 um2        none
placed cells                           51,111           51,113           none
=====================================  ===============  ===============  ============

The worst shift hold at SS is still ``scan_in[17]`` into the scan input of
``u_edge_setup.product_q[23]_reg``, and the worst hold at FF, in both
modes, is ``g_bank[4].u_bank.request_lane[2]_reg`` to
``result_lane[2]_reg``, both at the ECO's 5 ps margin. The project's clock
report on the extracted final database: clk insertion 395.7 ps mean at SS,
skew 57.5 ps over 7,185 pins (the goal is 60 ps), clock pin slew 40.7 ps at
TT (42.9 ps at SS), 5,993 hold buffers (4,009 on scan inputs, 1,658 on
logic gate inputs, 213 on macro inputs, 113 on D pins). The decap cells
placed before detailed routing were 58,219 (13,356.8 um2), of which the ECO
left 57,831 in place.

``make signoff`` took 6,636 s (detailed route 1,788 s, ECO 2,147 s) with
the repeat running beside it on the same 15 cores.

Unchecked here: the cause of the mirroring's dependence on the session,
inside the tool. The early views carry no on-chip variation, like the late
ones (the derated differences are in excerpt.txt, up to +24.1 ps at SS).
The skew goal is met with 2.5 ps to spare. That margin is now the same in
every run of this commit, but any change to the flow can move it.
