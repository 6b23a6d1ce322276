cts-1: balancing by moving late branches up and delaying early leaves
======================================================================

Placement place-3, flow/cts.tcl as first rewritten (not committed in that
form). The stock tree builder ran with ``-balance_levels`` and leaves of 16
sinks within 25 um; a balancing loop then moved every late branch (the
clock gate's clock pin, or a leaf's input) up its own path to an earlier
trunk net, and gave early leaves BUFx2 delay cells, towards a target at the
80th percentile of the leaves' latest arrival at SS.

::

    branches moved up: 23, tree buffers removed: 2, delay buffers added: 1558
    slow   setup WNS  -181.7 ps TNS   -1930.8 ps, hold WNS   -51.0 ps TNS   -8869.3 ps
    fast   setup WNS   199.5 ps TNS       0.0 ps, hold WNS   -51.2 ps TNS  -27961.4 ps
    [INFO RSZ-0046] Found 7446 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10406 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The stage stopped in hold repair, with the worst endpoint stuck at -13.3 ps
(u_register_file.u_request_sync.stage1_reg/SI) while the repair spent its
buffer budget elsewhere.

The balance held at SS only. A scratch copy of the same loop on place-2
showed why: at FF, the launching register of a bank's scan path was clocked
at 231 ps through the ungated trunk and the capturing one at 355 ps through
its bank's pending gate, 124 ps apart, since a gate whose clock pin had been
moved up to a distant trunk net drove its subtree through a long wire (its
GCLK arc took 114 ps at FF). Moving pins up the tree trades buffer delay for
wire delay, and the two scale differently between corners.

Fix: no branch is moved. Balancing only adds delay cells, which scale as the
tree's own buffers do, and the target is raised to the 99th percentile so
that almost no group is late (cts-3). The stock tree alone was run first as
the reference (cts-2).
