Run eco1-1: trials of the counter-clear ECO
===========================================

These runs tried the ECO scripts of commit 243e020 and the versions just
before it on copies of a clean build of commit 58f228b (rec14), whose
final database has the md5 sum of record-13's release database
(6df99d8f6e5b1db95426844e3ff20237). They ran at four threads beside other
work, so their times are not figures of the flow. The release run of the
ECO is record-14.

Changed registers
-----------------

The patched RTL was synthesized with flow/synth.tcl. Its netlist has
42,084 cells against 42,225, and the cell mix differs throughout, since
ABC maps the whole design again. Both netlists were cut at their 25,147
register, clock gate and macro pins (``cones.py match`` passes), and equiv
proved 25,240 of 25,250 points in about six minutes. The ten left are the
low bits of the counters and bits 0 and 1 of ``read_data``, which are the
inputs that the patch changes. Their cones hold 104 cells once they stop at
named nets that both netlists and the database have (115 before
``core_reset``, ``bins_ready`` and ``request_we`` were taken as stops, and
before the database's escaped names were matched).

Routing and layers
------------------

Each trial ran eco/flow/patch.tcl and the frozen flow/eco_route.tcl, and
then ``signoff run --only frozen`` with every layer held, against the trial's
start. All four routed with 0 router and 0 antenna violations.

=========================  ========  =======  ======  ===========================================
Trial                      Rerouted  M6       M7      Note
                           nets      shapes   shapes
=========================  ========  =======  ======  ===========================================
start 10_detail_route      1,363     31       7       clock trunks rerouted once their rules come
                                                      off, one DRT-1231 retry on ``net3529``
start final database       249       13       1       ``core_reset`` routed again whole (VIA67)
A: nearest buffered leaf   240       5        1       ``core_reset``, ``bins_ready``, one address
                                                      bit and one register output take copies
B: as A, leaf wires kept   258       11       4       the router reroutes the kept nets anyway
=========================  ========  =======  ======  ===========================================

The start from the final database has no clock rules left, since the 1.0.4
timing ECO took them off, so its clock nets stay. Trial A is the method
kept. Its one M7 change is a via of ``_34472_``, the output of a register
about 100 um west of the register file that the new read multiplexer
reads. A leaf net is routed again whole, so such a net can change on any
layer, and the configuration holds no layer (Untouched layers in the
specification). In trial A the placement comparison counted 40 removed
cells (the old cones), and no moved or resized cell. The 90 decaps under
new cells and the 33,262 fillers that were removed and laid again were not
counted.

Timing after the patch
----------------------

Trial A at FF, before any repair (eco/flow/repair.tcl not yet run):

========================  ========================  ========
Endpoint                  Hold at FF                Note
========================  ========================  ========
changed counter bits      22.8 to 31.6 ps
``read_data[1:0]``        42.1 and 42.8 ps
worst in func             5.75 ps                   input queue macro ``wd_in[97]``
========================  ========================  ========

The input queue's path is the same as in 1.0.4, where it had 7.37 ps, but
its macro clock arrives 1.6 ps later (236.43 ps against 238.07 ps) after
the rerouting. In 1.0.4, 476 endpoints in func and 481 in shift lay
between 7 and 9 ps of hold at FF. After the patch, 8 in func and 10 in
shift lay under 7 ps, and none at SS. This is why the repair may buffer
start nets, and why the cell budget allows for such endpoints.

Checks seen to fail
-------------------

Each of the ECO's own checks was run on a bad input
(start_check.txt, register_views_check.txt, except_check.txt):

- The start check fails on a wrong md5 sum for the final database.
- ``cones.py match`` fails on a patched view in which one counter
  register is renamed, naming its three pins on both sides.
- frozen_except.py fails when ``place2239`` is left out of the list.

Testbench
---------

``make eco1-bench-local`` passed all twelve runs of the patched testbench
on the patched RTL in 4.15 s (bench_patched_rtl.txt). ``make
eco1-bench-old`` ran the same testbench on the 1.0.4 RTL, and four runs
failed: ``test=registers``, ``test=cfg_reset`` and ``test=mixed_random`` on
the ID, and ``test=workload`` on a clear (bench_1.0.4_rtl.txt). The
gate-level runs on the ECO's netlist are sign-off's, in record-14.
