record-3: clean-checkout run of 19d3509 stopped in the ECO's detailed route
===========================================================================

``make signoff`` in a fresh clone of commit 19d3509 with an empty build
folder, eight threads. Every stage up to detailed routing finished, and the
functional ECO then stopped in its incremental detailed route.

::

    synthesis 62 s, placement about 4 min, 8_cts 198 s, 8_shift_hold 74 s,
    9_global_route 106 s, 10_detail_route 1,506 s
    10_detail_route: 0 router violations, 0 antenna violations,
    57,814 decap cells (13,213 um2)
    after detailed route, func: setup +21.6 ps (SS), hold +1.8 ps (SS), -4.9 ps (FF),
    148 hold endpoints, 2 slew violations
    11_eco, func: 147 hold buffers
    [ERROR DRT-1231] Pin g_bank\[5\].u_bank.pending_data\[33\]_reg/SE does not have access point.

The pin named by the router belongs to a net that the ECO had not touched.
The ECO had taken every decap cell out, placed its hold buffers, and laid
the decap field anew with ``filler_placement``, so cells all over the block
got new neighbours next to pins that were already routed. The router then
found a scan-enable pin whose access points were all blocked.

The clock report on the globally routed database (global-route parasitics,
SS) read a skew of 106.4 ps and 16 clock pins over 60 ps of slew (105 ps
worst), with the port registers from -28.6 to -3.4 ps of the mean. Of the
8,294 hold buffers, 4,522 drive a scan input (SI), 3,102 a logic gate's
input, 344 a macro input and 326 a flop's D pin. cts-6 gives the tree's
diagnosis.

Fix: the ECO saves every decap cell's place and orientation, and puts each
back where it stood unless an added or resized cell now covers it. Its
detailed route is run again (up to four times) when the router stops with
DRT-1231, after the named pin's net has lost its wire. The tree was
changed as cts-6 says (record-4 is the next clean-checkout run).

Not checked in this run: the ECO's shift-mode session, the final database,
the GDS, the views and the sign-off command, since the run stopped before
them.
