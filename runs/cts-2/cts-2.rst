cts-2: the stock tree, as the reference
=======================================

Placement place-3. The tree builder alone, leaves of at most 20 sinks within
25 um, macros hung beside their nearest clock gate, and the port-register
check of the first rewrite (no port leaf was early). Then functional repair,
shift-mode hold repair (flow/shift_hold.tcl) and global route with repair.
Its database was replaced by cts-3; the reports below were kept.

Clock report after the tree (flow/clock_report.tcl, placement parasitics):

::

    clk  7185 clock pins: insertion min 265.6 mean 372.0 max 457.5 ps, skew 191.9 ps (SS)
    clk  arrival percentiles 1/5/50/95/99: 322.9 329.2 367.9 428.3 439.8 ps (SS)
    clk  clock pin slew max 160.5 ps at g_bank[1].u_bank.result_appended_reg/CLK, 1 pin over 60 ps (TT)
    clk  572 port registers from -34.4 to +67.3 ps of the mean (SS)
    clock tree buffers: 946, hold buffers: 9247, instances: 59687

    after the tree      slow setup -143.2 ps, hold -133.6 ps; fast hold -117.0 ps, TNS -38110.8 ps
    after repair        slow setup    8.6 ps, hold   20.9 ps; fast hold    9.4 ps
    shift hold repair   3232 hold buffers; fast hold -137.2 -> -7.2 ps after legalization
    after global route  slow setup    7.9 ps, hold   25.2 ps; fast hold   10.1 ps; no overflow

Two clock faults show here. The one register over the slew limit sits on a
trunk net that drives 15 leaf buffers over 120 um, where the builder left
it. The port registers reach 67 ps above the mean, against the bound of
50 ps, since the input stage's registers sit behind a gate whose subtree is
the deepest in the west. And the whole tree spreads over 192 ps, which costs
9,247 hold buffers in the functional repair alone.

Fix (cts-3): a register left on a trunk net gets a buffer of its own, and
every leaf is balanced to the latest ones by delay cells. The shift-mode
stage now runs a second hold pass after legalization.
