cts-4: delay balancing to the 80th percentile
=============================================

Placement place-3, the stock tree, a buffer of its own for the register on
a trunk net, and BUFx2 delay cells ahead of the leaves that were early
against the 80th percentile of the leaves' latest arrival at SS. Hold
repair with a 15 ps margin and a buffer limit of 40% of the instances.

::

    round 1 clk  682 leaves, latest sink 244.3 to 424.0 ps, target 368.4 ps
    round 3 clk  682 leaves, latest sink 358.7 to 422.7 ps, target 368.4 ps
    registers moved off trunk nets: 1, delay buffers added: 1475
    after the tree  slow setup -168.4 ps, hold -57.1 ps; fast hold -46.8 ps, TNS -25810.9 ps
    after repair    slow setup   14.0 ps, hold  21.8 ps; fast hold   9.4 ps
    [INFO RSZ-0046] Found 7199 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10452 hold buffers.

Clock report after the tree (placement parasitics):

::

    clk  insertion min 360.6 mean 409.9 max 462.8 ps, skew 102.2 ps (SS)
    clk  clock pin slew max 45.4 ps, 0 pins over 60 ps (TT)
    clk  572 port registers from -41.8 to +47.9 ps of the mean (SS), -39.7 to +56.0 ps (TT)

Shift-mode hold repair, now in two passes, ended at +15.0 ps at FF with
3,148 more buffers. Global route: setup +7.2 ps at SS, hold +19.7 ps and
+10.0 ps, no overflow.

The skew fell from 192 ps (cts-2) to 102 ps, and the slew fault is gone,
but the hold buffers did not fall. Tracing each hold buffer on the global
route database to the pins it serves:

::

    hold buffers 13603
    5199 SI           4106 SI and logic     3101 logic
     575 flop D        622 macro input

Two thirds of them serve scan inputs. A scan flop's SI is fed straight from
its chain neighbour's QN, so the path is a clock-to-output alone (about
28 ps at FF), against the SI hold time, the 10 ps uncertainty and the
repair's margin. Neighbours in a chain sit on different leaves, and any
skew between them costs a buffer. The checks are the same in both modes, so
the functional repair pays for the shift mode too.

The latest port registers are the vertex input registers, behind the input
stage's clock gate in the far west. The balancing loop had put a delay cell
into that gate's subtree: a BUFx2 driving a BUFx16f input takes about 27 ps
at SS, not the 16 ps that the loop assumed, and the group overshot.

Fix (cts-5): a delay estimate of 25 ps, no rounding up for a group that
holds port registers, and a hold margin of 5 ps in every stage, leaving the
last picoseconds to the ECO stage on extracted parasitics.
