cts-6: long leaves split, and the clock report's estimate checked against global route
======================================================================================

The tree of commit 19d3509 (cts-5 with the long-leaf fix), as built in the
clean-checkout run record-3 of that commit, read at placement and at global
route by flow/clock_report.tcl.

::

    round 5 clk      682 leaves, latest sink 384.3 to 478.1 ps, target 406.9 ps
    registers moved off trunk nets: 1, long leaves given a second buffer: 2, delay buffers added: 1482
    [INFO RSZ-0032] Inserted 4690 hold buffers.

    8_cts, placement, platform clock wire estimate (SS)
    clk      7185 clock pins: insertion min 390.3 mean 446.6 max 546.1 ps, skew 155.8 ps
    clk     clock pin slew max 45.3 ps at g_bank[3].u_bank.request_stipple[10]_reg/CLK, 0 pins over 60 ps
    9_global_route, global route parasitics (SS)
    clk      7185 clock pins: insertion min 385.7 mean 418.8 max 492.1 ps, skew 106.4 ps
    clk     arrival percentiles 1/5/50/95/99: 392.5 396.4 417.3 439.2 460.4 ps

The second buffer cured the slew of cts-5's seven pins at placement. The
latest sinks, bank 1's 71 pending registers, sat behind a clock gate whose
input wire ran 71 um from its leaf buffer and whose output drove the wire to
its subtree's first buffer alone: 119 ps of slew at SS and 76 ps of gate
delay, where the other gates show 39 ps and about 30 ps.

The skew read at placement (155.8 ps) was far above the one at global route
(106.4 ps). The clock report estimated clock wires with the platform's
51 ohm/um, while the tree builder and the balancing used M5's 19 ohm/um. On
the globally routed database the two estimates were compared pin by pin
against the global-route parasitics:

==========================  ================  ==========  ============  ===========
Estimate                    Mean offset (ps)  Sigma (ps)  Skew (ps)     p1 to p99
==========================  ================  ==========  ============  ===========
global route                0                 0           106.4         67.9
platform, 51 ohm/um         -30.4             14.4        155.0         88.2
M5, 19 ohm/um               +13.7             4.1         103.2         57.3
==========================  ================  ==========  ============  ===========

Fix (cts-7): the clock report estimates clock wires on M5 at placement, as
the balancing does; a clock gate whose output slew exceeds 50 ps at SS gets
a BUFx12f beside it; the balancing target goes up from the 80th percentile.

Unchecked here: slew at TT (the report above is at SS), and the routed
figures, which record-3 gives.
