eco-1: the ECO stage on record-4's routed database
==================================================

record-4's detailed-route database (commit 22cfaad) in a scratch build
folder, with flow/eco.tcl as changed after record-4 and then again below.
Six threads.

First pass, functional mode, with the clock nets' routing rules taken off:

::

    before the ECO
    slow   setup WNS    32.7 ps TNS       0.0 ps, hold WNS     1.7 ps TNS       0.0 ps
    fast   setup WNS   229.3 ps TNS       0.0 ps, hold WNS    -8.1 ps TNS    -166.1 ps
    [INFO RSZ-0046] Found 377 endpoints with hold violations.
    decaps restored 57857, left out under moved cells 357
    [INFO DRT-0199]   Number of violations = 474.     (first iteration)
    [INFO DRT-0199]   Number of violations = 0.
    after the ECO
    fast   setup WNS   229.3 ps TNS       0.0 ps, hold WNS    -0.9 ps TNS      -0.9 ps
    cells added 361, resized 0, removed 0, nets rerouted 718

The router converged, against 3,807 markers that it never cleared with the
rules on (record-4). The shift-mode pass then found -13.7 ps at FF on two
scan inputs, added 18 cells and ended at -0.9 ps at FF too.

The endpoint left at -0.9 ps is a scan input fed straight from the QN of a
neighbour in another clock subtree, 40 ps earlier:

::

    u_output_packer.header_base[18]_reg/QN -> u_record_queue.read_pointer[1]_reg/SI
    -0.90   slack (VIOLATED)

A second functional pass with ``repair_timing -hold`` reported the endpoint
at -0.896 ps, inserted one buffer elsewhere and called the design met
(+5.005 ps). The buffer did not sit on this path, and extraction read
-0.9 ps again. Once repair_timing has changed a net it times the rest on
wire-load estimates (EST-0027), so its view of the last endpoints drifts
from the extracted one.

Fix: the second pass takes the endpoints still under the 5 ps margin from
the extracted timing and gives each pin a BUFx2 of its own with
``insert_buffer -load_pins``, unless the pin's setup slack is under 40 ps.

::

    hold buffer eco_hold_0 at u_record_queue.read_pointer[1]_reg/SI
    hold buffer eco_hold_1 at u_edge_setup.skid[58]_reg/SI
    after the ECO
    slow   setup WNS    32.6 ps TNS       0.0 ps, hold WNS    14.4 ps TNS       0.0 ps
    fast   setup WNS   229.4 ps TNS       0.0 ps, hold WNS     5.0 ps TNS       0.0 ps
    router violations: 0
    antenna violations: 0

=========================  ===============  ==============  ==============
Step                       Hold, FF (ps)    Cells added     Router markers
=========================  ===============  ==============  ==============
after detailed route       -8.1             0               0
first pass, rules kept     not reached      361             3,807
first pass, rules off      -0.9             361             0
second pass, by hand       +5.0             2               0
=========================  ===============  ==============  ==============

The make stage runs the first pass in each mode and then a second pass in
each (commit 7768cca). The shift mode's second pass was not run here; the
clean-checkout run gives it.

Sign-off on the result
----------------------

The database above, with the shift mode's second pass (nothing to fix),
fill, GDS and ``signoff run --record`` in the scratch checkout of commit
7768cca. 27 checks passed, among them clocks (16 of 16), drc, lvs, ir and
routing, and one failed:

::

    FAIL  slack        34 of 36 items passed
            fail hold/shift/SS: -0.008307 ns (at least 0), scan_in[20] to u_edge_setup.band_level_1[12]_reg/SI; 3 of 16060 endpoints miss
            fail hold/shift/TT: -0.000594 ns (at least 0), scan_in[20] to u_edge_setup.band_level_1[12]_reg/SI; 1 of 16060 endpoints miss
    figures: ... cell_area_um2=7120.3 wire_length_um=3.6941e+05 power_mw=129.98 setup_slack_ns=0.032557 hold_slack_ns=-0.008307

Our own shift session read this path at +5 ps. Sign-off counts the scan
inputs' budget from the register nearest the mean clock arrival over every
register (``u_edge_setup.partial_q[95]_reg/CLK``, early arrival 335.2 ps at
SS). Our sessions held the clock gates' SE at 0 only after reading the SDC,
so while the SDC was read no clock passed a gate and the mean counted the
ungated registers alone. The reference became
``g_bank[14].u_bank.result_dropped_reg/CLK`` at 353.1 ps, 18 ps later. With
the case analysis set ahead of the SDC, and the SPEF read ahead of it too,
a session on the same database chose sign-off's register and read -8.31 ps
on the same path, as sign-off did.

Fix: ``read_constraints`` holds the gates' SE at 0 before it reads the SDC,
and the ECO reads its SPEF, and the shift hold stage its estimate, before
the constraints. This run's figures are the committed runs/signoff.csv.
