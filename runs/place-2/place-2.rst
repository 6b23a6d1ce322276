place-2: first placement at the frozen outline
==============================================

The first placement on the frozen outline (die 293.76 x 146.88 um) kept the
pin spans of the first-cut floorplan and ended the bank rows 6 um west of
the output queue. It was read by the floorplan review (F1 to F6 in the
Design review). The database was replaced by place-3 before its picture was
kept, so only the figures below remain.

From the placement report and the review's own run of flow/drop.tcl:

::

    setup WNS -22.1 ps, TNS -45.0 ps (7 list-write outputs)
    lw_keep[3] -22.07   lw_data[255] -16.24   lw_data[124] -2.67
    RUDY worst 0.53, 0 tiles over 1.0; global route (25% reserve): no overflow
    VDD worst drop 18.11 mV (2.59%), VSS 18.54 mV (2.65%)

Every list-write output starts at the output packer's head register, and
the path runs through a three-level buffer tree spread over the 130 um of
list-write pins. With the same span, place-1 met this path by 48.4 ps on the
wider core. Nine vertex pins sat beside the input queue, the south bank row
had its read data 24 to 42 um from the middle band, and the second M7 strap
set covered the output queue's channel (525 free tracks for 534 pins).

A second placement of the same floorplan, with only the west scan pins
moved out of the bank row (x 2 to 45), was read in the session's own
placement report: setup WNS +12.7 ps, list-write outputs +51.0 ps, hold
-10.2 ps. So a large part of the -22.1 ps is placement noise on a
high-fanout path, not the pin span alone. The two runs were not compared
further.

The fixes went into place-3: list-write pins over 70 um centred on the
output queue, vertex pins at y 6 to 56, the south row mirrored top to bottom,
and the denser M7 straps in the east kept to the east strip.
