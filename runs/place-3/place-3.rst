place-3: placement at the frozen outline after the floorplan review
===================================================================

Commit: the floorplan commit that adds this record. ``make place drop`` with
8 threads, ideal clocks, placement parasitics.

::

    utilization 53.0% of 41263 um2 core (cells 41484, 6192 um2; taps 7486, 218 um2; macros 19, 15449 um2)
    setup WNS 5.9 ps, TNS 0.0 ps
    hold WNS -10.2 ps, TNS -542.5 ps
    lw_out max   5.9 ps  u_output_packer.head_reg/QN -> lw_data[207]
    bank read paths 224 to 332 ps of slack
    RUDY demand over supply, 5 um tiles: worst 0.43, 0 tiles over 1.0
    global route (25% reserve): no overflow
    M6 straps over the middle band: 168 of 915 tracks, 18.4%
    M7 straps over the middle band: 525 of 2871 tracks, 18.3%
    VDD worst drop 16.30 mV (2.33%), VSS 17.44 mV (2.49%)
    floorplan check PASS, 32 chains of 80 to 232 flops

The worst path is still a list-write output at +5.9 ps. place-2 gave
-22.1 ps there, and its rerun +51.0 ps, so the shorter list-write span has
not shown a gain that stands above the placement's own noise on this
high-fanout path. The repair after the clock tree buffers it. The drop fell by 0.8 and
1.1 mV from place-2, since the output queue's channel no longer carries the
second M7 set but the east strip still does.

The picture (place.png) shows where each unit went. The bank logic sits at
the channel mouths, the input queue's logic beside its pins, and the packer
in the strips around the output queue. Edge setup and the expander are not
in the south-west corner that the floorplan gives the front end but at the
west end of the middle band, between the input queue and the walker, which
they both talk to. The south-west corner holds only the vertex input
registers, near their pins, and the east half of the band is thinly used.
This placement was not fenced, and no run was made to compare one that is.

Not checked here: timing with a clock tree, which is the next stage.
