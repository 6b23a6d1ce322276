cts-7: buffers behind clock gates, and the balancing target raised
==================================================================

Placement of record-3 (commit 19d3509), then flow/cts.tcl with the fixes
that cts-6 named, in scratch build folders. The clock report estimates clock
wires on M5 at placement from here on, so the skew figures at placement
compare with global route (cts-6 found 4 ps of sigma between the two).

Three settings were tried at placement, each with the gate buffers (a
BUFx12f beside every clock gate whose output slew exceeds the leaf limit at
SS):

=====  ==========  ==========  ===========  =================  ======================
Try    Target      Macro lead  Leaf limit   Skew at placement  Functional hold buffers
=====  ==========  ==========  ===========  =================  ======================
A      80th pct.   20 ps       50 ps        72.1 ps            4,637
B      95th pct.   20 ps       50 ps        51.5 ps            5,048
C      98th pct.   5 ps        50 ps        44.4 ps            6,047
=====  ==========  ==========  ===========  =================  ======================

A left bank 1's late pending group and about 5% of the groups above the
target, which set the skew. C came closest to the latest group but paid a
fifth more hold buffers than B for 7 ps of skew, so B's target was kept.

B through shift-mode hold and global route read, at global route:

::

    clk  skew 55.4 ps (SS), clock pin slew max 58.2 ps (TT), 0 pins over 60 ps
    clk  clock pin slew max 60.6 ps (SS)
    setup +6.4 ps at SS after repair
    hold buffers 8,768 (functional 5,048, shift 3,599)
    shift_hold: fast hold -4.5 ps left after two passes

The slew at TT came within 2 ps of the limit, so the leaf limit of the gate
buffers and the long-leaf split went down from 50 to 40 ps at SS. The
shift-mode hold repair now runs up to four passes until both corners meet
hold, since legalizing the second pass's buffers opened 4.5 ps again.

These settings are those of commit 22cfaad. Its clean-checkout run is
record-4, which gives the routed figures.
