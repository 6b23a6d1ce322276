cts-3: every leaf delayed to the latest ones
============================================

Placement place-3, the stock tree as in cts-2, a buffer of its own for the
one register left on a trunk net, then delay cells (BUFx2, about 16 ps at
SS) ahead of every leaf whose latest sink was early against the 99th
percentile of the leaves' latest arrival.

::

    round 4 clk  682 leaves, latest sink 407.0 to 460.8 ps, target 415.9 ps
    registers moved off trunk nets: 1, delay buffers added: 3373
    slow   setup WNS  -223.5 ps TNS   -2244.4 ps, hold WNS   -52.1 ps TNS  -16938.3 ps
    fast   setup WNS   203.0 ps TNS       0.0 ps, hold WNS   -53.3 ps TNS  -36136.6 ps
    [INFO RSZ-0046] Found 7874 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10768 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The leaves came within 54 ps of each other at SS, but hold at FF did not
improve on the stock tree's (cts-2: -117.0 ps and -38,111 ps of TNS before
repair, here -53.3 ps and -36,137 ps over more endpoints). The repair met
hold (+0.5 ps) and then stopped on its buffer limit, which the 3,373 delay
cells share. A scratch run of the same loop with the target at the 80th
percentile gave -47.4 ps and -25,748 ps at FF over 2,841 endpoints with
1,479 delay cells. Long chains of small delay cells do not hold their SS
balance at FF as well as short ones.

Fix (cts-4): the target at the 80th percentile, and the hold repair's
buffer limit raised to 40% of the instances in every stage, since the
macros' 50 ps input hold alone needs several buffers on each of about
1,200 macro inputs.
