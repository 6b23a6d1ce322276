cts-5: delay estimate of 25 ps, port groups not rounded up, 5 ps hold margin
=============================================================================

Placement place-4 (the floorplan with the south banks on the M4 tracks,
setup WNS +69.3 ps at placement), then cts.tcl, shift_hold.tcl and route.tcl
as in cts-4 with the fixes named there.

::

    registers moved off trunk nets: 1, delay buffers added: 1482
    after the tree  slow setup -198.8 ps, hold -52.3 ps; fast hold -40.7 ps, TNS -21283.8 ps
    after repair    slow setup   13.3 ps, hold   5.3 ps; fast hold   1.6 ps
    [INFO RSZ-0046] Found 3680 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4682 hold buffers.
    shift mode      fast hold -92.4 -> +5.0 ps, 3457 cells added
    global route    slow setup 5.8 ps, hold 15.0 ps; fast hold 5.0 ps; no overflow

Clock report after the tree:

::

    clk  insertion min 390.4 mean 446.5 max 520.5 ps, skew 130.1 ps (SS)
    clk  clock pin slew max 62.6 ps at g_bank[1].u_bank.request_stipple[6]_reg/CLK, 7 pins over 60 ps (TT)
    clk  572 port registers from -36.5 to +14.5 ps of the mean (SS), -34.2 to +16.9 ps (TT)

The functional repair needed 4,682 hold buffers, against 10,452 in cts-4
and 9,247 for the stock tree (cts-2), and the port registers are now well
inside their bound. The shift mode adds 3,457 of its own: its SI hold
checks are those of the flops' shift state, which are larger than what the
functional mode checks on the same pins.

Seven clock pins broke the slew limit, all on leaves whose buffer the
legalizer had pushed out of a bank channel while the registers stayed deep
in it (bank 1's request registers, 44 um up the channel from a leaf buffer
at its mouth). The skew of 130 ps comes from a few late groups above the
target (the latest, bank 1's pending registers, 520 ps).

Fix (cts-6): a leaf whose clock pins exceed 50 ps of slew at SS gets a
second buffer at its sinks' centre, and a buffer put behind a shared driver
goes to its sinks' centre rather than to the driver.
