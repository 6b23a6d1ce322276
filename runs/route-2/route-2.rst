route-2: detailed route stopped at the mirrored banks' pins
===========================================================

Global route of cts-4, then the detailed route stage with decap cells placed
ahead of the router (89,232 decap and filler instances).

::

    [INFO DRT-0195] Start 0th optimization iteration.
    Failed to find a path between pin g_bank\[8\].u_bank.u_macro.u_macro/clk and source aps:
    ( 386 197 3 ) (Idx) / ( 67830 2508 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_macro_g_bank_8_u_bank_u_macro_u_macro4438 ...
    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[8\].u_bank.macro_rdata\[59\] ...

The south bank row had been mirrored top to bottom (R180 and MX) after the
floorplan review. The macro's pins sit on the M4 track grid only as drawn:
the macro is 42 um high, and its pin centres lie 0.012 um above a multiple
of the 0.048 um pitch, so mirrored they lie 0.024 um off every M4 track, and
the router finds no access to them. The floorplan had placed every macro
origin on the track grid, which serves only the unmirrored orientations.

Fix: the floorplan moves a mirrored macro up until its pins are on the M4
tracks (0.024 um for the south row), and the flow's macro check now
requires every macro's signal pins on the M4 tracks instead of its origin on
the grid. A floorplan run showed all 19 macros with every signal pin on a
track. The layout was rebuilt from the floorplan.
