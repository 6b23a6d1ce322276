Binner interface
================

The binner takes screen-space vertices on a 128-bit stream, forms points and
line strips, and for every 32x32 pixel tile that a point or segment touches it
appends one 32-bit entry to that tile's bin list in memory. The list writes
leave on a 256-bit valid/ready stream that carries four address and data
pairs a beat. At the end of each frame the binner writes a header word for
each of the 4,096 bins and clears the bins for the next frame. Registers are
reached through a request and acknowledge port on a separate clock.

This page gives everything that can be seen at the ports. A testbench and a
reference model can be written from it alone.

Ports
-----

====================  =====  =====  =========  ===========================================
Port                  Dir    Width  Clock      Function
====================  =====  =====  =========  ===========================================
``clk``               in     1                 core clock, 1.0 GHz
``rst_n``             in     1      (async)    core reset, active low
``cfg_clk``           in     1                 register clock, 100 MHz, asynchronous to clk
``cfg_rst_n``         in     1      (async)    register port reset, active low
``vtx_tvalid``        in     1      clk        vertex beat valid
``vtx_tready``        out    1      clk        vertex beat accepted
``vtx_tdata``         in     128    clk        vertex beat
``vtx_tlast``         in     1      clk        last vertex of a line strip
``lw_valid``          out    1      clk        list-write beat valid
``lw_ready``          in     1      clk        list-write beat accepted
``lw_data``           out    256    clk        four address and data slots
``lw_keep``           out    4      clk        slot valid bits
``cfg_req``           in     1      cfg_clk    register request
``cfg_we``            in     1      cfg_clk    1 for a write, 0 for a read
``cfg_addr``          in     8      cfg_clk    register byte address
``cfg_wdata``         in     32     cfg_clk    write data
``cfg_ack``           out    1      cfg_clk    request acknowledge
``cfg_rdata``         out    32     cfg_clk    read data, valid while cfg_ack is high
``scan_en``           in     1      both       scan shift enable, 0 in functional use
``scan_in``           in     32     both       scan chain inputs
``scan_out``          out    32     both       scan chain outputs
====================  =====  =====  =========  ===========================================

A transfer on either stream happens at a rising edge of ``clk`` where valid
and ready are both high. ``vtx_tready`` may change in any cycle. Once
``lw_valid`` is high it stays high, and ``lw_data`` and ``lw_keep`` stay
unchanged, until the beat is transferred. ``scan_in`` and ``scan_out``
belong to the scan chains, which are stitched by the physical flow. In
functional use ``scan_en`` is 0 and ``scan_out`` is not defined.

Vertex beat
-----------

One beat carries one vertex. Bits that the table does not name are ignored.

============  ======================================================================
Bits          Field
============  ======================================================================
[15:0]        ``x``, signed two's complement, in 1/8 pixel
[31:16]       ``y``, signed two's complement, in 1/8 pixel
[39:32]       ``size``, unsigned whole pixels: point size, or line width
[40]          ``kind``: 0 for a point, 1 for a vertex of a line strip
[41]          ``smooth``: for a point, adds one pixel of antialiasing fringe
[42]          ``frame_end``: the beat ends the frame and carries no vertex
============  ======================================================================

Primitives are formed as follows.

* A point beat (``kind`` = 0) is one point primitive. ``vtx_tlast`` is ignored.
* A line beat (``kind`` = 1) opens a strip when none is open, and otherwise
  adds a vertex to the open strip. Each vertex after the first forms one
  segment with the vertex before it. The strip ends with the beat that has
  ``vtx_tlast`` = 1. A line strip of two vertices is an ordinary line.
* A point beat or a frame-end beat that arrives while a strip is open ends the
  strip first and is then handled itself.
* ``size`` and ``smooth`` of a strip are taken from its first vertex. A strip is
  wide when its size is 2 or more and thin otherwise.
* A strip with one vertex has no segment and adds no entry.

Every point and every strip is one primitive and takes the next primitive
index. The first primitive of a frame takes the frame's ``PRIM_BASE``. The
index counts up by one for each primitive and stops at ``0x1FFFF``. That value
is the overflow index: a primitive numbered ``0x1FFFF`` is never merged (see
below), and ``STATUS.PRIM_LIMIT`` is set by every primitive that takes it. A
frame therefore numbers ``0x1FFFF - PRIM_BASE`` primitives before it overflows.

Coverage
--------

All geometry is exact integer arithmetic in 1/8 pixel units. Tile
(``tx``, ``ty``) is the closed square ``256 tx <= x <= 256 tx + 256``,
``256 ty <= y <= 256 ty + 256``, so a primitive that touches a tile edge or
corner covers the tiles on both sides. The screen has ``SCREEN.WIDTH`` by
``SCREEN.HEIGHT`` tiles, and tiles outside ``0 <= tx < WIDTH``,
``0 <= ty < HEIGHT`` are never covered. Bin ``b`` = 64 ``ty`` + ``tx``
whatever the screen size.

A point at (``x0``, ``y0``) of size ``s`` (0 is taken as 1) covers the closed
square ``|x - x0| <= h``, ``|y - y0| <= h`` with ``h`` = 4 ``s``, plus 8 when
``smooth`` is set.

A segment from (``x0``, ``y0``) to (``x1``, ``y1``) has ``dx = x1 - x0``,
``dy = y1 - y0`` and ``M = max(|dx|, |dy|)``. Its major axis is x when
``|dx| >= |dy|`` and y otherwise. A wide segment of width ``w`` has half width
``hw`` = 4 ``w`` and end extension ``e`` = 0 (the minor-axis-offset
parallelogram). A thin segment has ``hw`` = 4 and ``e`` = 4. This is the
diamond-exit bound: every pixel whose diamond the segment crosses has its
centre within half a pixel of the segment in both axes and lies inside the
region. The region is the intersection of

* the box: along the major axis from the smaller end coordinate minus ``e`` to
  the larger plus ``e``, along the minor axis from the smaller end coordinate
  minus ``hw`` to the larger plus ``hw``, and
* the band: ``|dx (y - y0) - dy (x - x0)| <= hw M``.

A tile is covered when its square meets the region. For these shapes this is
exactly the case when the square meets the box and at least one corner of the
square has ``dx (y - y0) - dy (x - x0) <= hw M`` and at least one corner has it
``>= -hw M``. A zero-length segment covers its box. The ``smooth`` flag does
not change a segment's region.

Tile box and walk
-----------------

The tile box of a primitive is the range of tiles that meet its box, clipped
to the screen: ``tx`` from ``ceil(xlo / 256) - 1`` to ``floor(xhi / 256)``,
and likewise for ``ty``. An empty clipped box covers no tile. The box is
walked in 2x2 groups from its origin (lowest ``tx`` and ``ty``): groups start
at ``tx_lo + 2i`` and ``ty_lo + 2j``, ``i`` fastest. The four tiles of a group
are taken in the order (``tx``, ``ty``), (``tx`` + 1, ``ty``),
(``tx``, ``ty`` + 1), (``tx`` + 1, ``ty`` + 1), and tiles beyond the box are
skipped. A box of ``W`` by ``H`` tiles has ``G = ceil(W/2) ceil(H/2)`` groups.

The appends of a frame are made in this order: primitives and segments in
input order, groups in walk order, tiles in group order. One append is made
for every covered tile.

Bin lists
---------

Each bin has a list of ``2^CAP`` entries. Bin ``b``'s entry ``n`` is at byte
address ``LIST_BASE + 4 (b 2^CAP + n)``, modulo 2^32. The bin keeps its fill
count, an overflow flag, and the index of the last primitive appended to it,
which is empty after a clear.

An append to bin ``b`` for primitive ``p`` is handled in this order:

1. Merge. If the bin's last primitive is ``p`` and ``p`` is not ``0x1FFFF``,
   nothing is written. A polyline that stays in a bin therefore takes one entry
   there, and so does a polyline that leaves the bin and comes back without
   another primitive touching the bin in between.
2. Drop. If the fill count equals ``2^CAP``, the entry is dropped, the bin's
   overflow flag is set, ``DROP_COUNT`` counts it and ``STATUS.OVERFLOW`` is
   set. The bin's last primitive becomes ``p``.
3. Append. Otherwise the entry is written at entry ``n`` = fill count, the
   fill count goes up by one, ``ENTRY_COUNT`` counts it and the bin's last
   primitive becomes ``p``.

The 32-bit entry is the same for every tile of one segment or point:

=========  ==================================================================
Bits       Field
=========  ==================================================================
[16:0]     primitive index
[28:17]    stipple phase
[29]       wide: a segment of a wide strip
[30]       point
[31]       smooth, from the point or the strip's first vertex
=========  ==================================================================

The stipple phase of a strip's segment ``k`` is ``(M_0 + ... + M_{k-1}) >> 3``
modulo 4096, where ``M_i`` is segment ``i``'s ``M`` in 1/8 pixel. It is the
whole-pixel length run along the major axes before the segment starts. The
first segment of each strip, and every point, has phase 0.

Frames and headers
------------------

After a core reset the bins are not initialized, ``STATUS.READY`` is 0 and
``vtx_tready`` stays low. Software programs the registers and writes
``CTRL.START``. The binner copies ``LIST_BASE``, ``HEADER_BASE``, ``CAP``,
``SCREEN`` and ``PRIM_BASE`` into working copies, clears all 4,096 bins, sets
``STATUS.READY`` and starts to accept vertices. This takes about 300 cycles.
No header is written at this point.

A frame-end beat ends the frame. After every append of the frame's
primitives, the binner writes one header word for every bin ``b`` = 0 to 4095
at ``HEADER_BASE + 4 b``, using the frame's own ``HEADER_BASE``. The header
word is ``{overflow, 20'b0, fill[10:0]}`` with the overflow flag in bit 31. At
the start of this header dump the five frame-scoped registers are copied
again, and each bin is cleared with the new ``CAP`` once its header is taken.
The next frame's primitives are binned after the dump. Vertices of the next
frame are accepted into the input queue meanwhile, while it has room.

A frame-end beat straight after ``START`` or after another frame end gives a
frame with no entries, and its 4,096 headers have fill count 0.

Frame-scoped register writes never split a frame. A write that is
acknowledged before the frame-end beat is transferred applies to the next
frame. A write whose request is raised after the first header word of that
frame end has been transferred on the list-write stream applies to the frame
after the next. Between the two, either outcome is allowed.

List-write beat
---------------

===============  ====================================
Bits             Field
===============  ====================================
[64i+31:64i]     slot ``i`` byte address
[64i+63:64i+32]  slot ``i`` data word
===============  ====================================

``lw_keep[i]`` marks slot ``i`` valid. Slots fill from slot 0 upward, so
``lw_keep`` is one of ``0001``, ``0011``, ``0111`` or ``1111``. A beat is
formed with fewer than four slots only when no further list write is queued to
join it. Two formed beats can wait for ``lw_ready``, so after a stall both can
leave partial, and the beats after them are full until the queued list writes
run out. The data of an invalid slot is not defined.

List writes leave in append order. All list writes of a frame leave before
that frame's header words, and the header words leave before any list write
of the next frame. The order of the header words among themselves is free.

Registers
---------

Registers are 32 bits wide at 4-byte aligned byte addresses. An address with
``cfg_addr[1:0]`` other than 0 is unnamed. Reads of unnamed addresses return 0
and writes to them are ignored. Writes to read-only fields are ignored.

=======  ===============  ======  ============  ===============================================
Addr     Name             Access  Reset         Fields
=======  ===============  ======  ============  ===============================================
0x00     ``ID``           R       0x4249_4E02   design identifier
0x04     ``CTRL``         W       0             [0] ``START``: write 1 to copy the settings and
                                                initialize the bins. Ignored while
                                                ``STATUS.READY`` or ``STATUS.BUSY`` is 1.
                                                Reads 0.
0x08     ``STATUS``       R/W1C   0             [0] ``READY``: bins initialized since reset.
                                                [1] ``BUSY``: clearing bins, or queuing header
                                                words, which can still wait for ``lw_ready``
                                                after it falls.
                                                [2] ``PRIM_LIMIT``: a primitive took the
                                                overflow index (write 1 to clear).
                                                [3] ``OVERFLOW``: an append was dropped
                                                (write 1 to clear).
0x0C     ``LIST_BASE``    R/W     0             [31:2] list area byte address; [1:0] read 0
0x10     ``HEADER_BASE``  R/W     0             [31:2] header table byte address; [1:0] read 0
0x14     ``CAP``          R/W     6             [3:0] list size is ``2^CAP`` entries a bin;
                                                a write above 10 stores 10
0x18     ``SCREEN``       R/W     0x0022_003C   [6:0] ``WIDTH`` in tiles, [22:16] ``HEIGHT``
                                                in tiles; a write of 0 stores 1, above 64
                                                stores 64
0x1C     ``PRIM_BASE``    R/W     0             [16:0] index of each frame's first primitive
0x20     ``FRAME_COUNT``  R/W     0             frame ends whose headers have all been queued
0x24     ``ENTRY_COUNT``  R/W     0             entries appended
0x28     ``DROP_COUNT``   R/W     0             appends dropped because the list was full
0x2C     ``PRIM_COUNT``   R/W     0             primitives numbered
=======  ===============  ======  ============  ===============================================

The limits on ``CAP`` and ``SCREEN`` apply to the field's bits, so a write of
0x0000_0013 to ``CAP`` stores 3. A sticky ``STATUS`` bit that is set by an
event in the same cycle as a write of 1 to it stays set.

``LIST_BASE``, ``HEADER_BASE``, ``CAP``, ``SCREEN`` and ``PRIM_BASE`` are
frame-scoped: they read back what was last written, and the binner uses the
working copies taken at ``START`` and at each header dump. The four counters
count from core reset, wrap at 2^32 and are cleared by a write of any value
(see Ordering and contention for events in the cycle of the write). Each counter
has already counted an event when the list write or header word that it
caused is transferred, so it can be read back after the output drains. Every
entry, drop and primitive of a frame has been counted when the frame's first
header word is transferred.

Register port
-------------

The port uses a four-phase handshake in ``cfg_clk``. The master raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four
unchanged until it sees ``cfg_ack`` high. It then lowers ``cfg_req``, and the
binner lowers ``cfg_ack``. The master may raise ``cfg_req`` again once it has
seen ``cfg_ack`` low. For a read, ``cfg_rdata`` holds the register's value
while ``cfg_ack`` is high. The value is the register's at some cycle between
the request and the acknowledge. ``cfg_rdata`` changes only at the rising
``cfg_clk`` edge at which ``cfg_ack`` rises, so while ``cfg_ack`` is low it
still holds the data of the last acknowledge. After a write that data has no
meaning. A write has taken effect when ``cfg_ack`` rises. The handshake
crosses into ``clk`` and back, so a request takes about eight ``cfg_clk``
cycles. Requests are served one at a time in order.

Resets
------

Each reset is synchronized inside the binner: both its assertion and its
release take effect at a rising edge of the reset's own clock, and that clock
must run while the reset is low. A reset must be held low for at least four
cycles of its clock. At power-on both resets are asserted together. The
``cfg_clk`` period must be at least five ``clk`` periods.

``rst_n`` resets the whole ``clk`` domain. Every register, working copy,
counter and status bit returns to its reset value, and every vertex, append
and list write in flight is discarded. The bins are left uninitialized until
the next ``START``. ``vtx_tready`` and ``lw_valid`` can still be high at the
first three rising ``clk`` edges after ``rst_n`` falls, and a transfer at those
edges completes and is then discarded. From the fourth edge until the reset
has ended they are low, so no transfer completes while the logic behind the
ports is in reset. After the reset ends ``lw_valid`` stays low until new list
writes exist and ``vtx_tready`` stays low until ``START`` has completed. The
register port domain is not affected. A register request that the ``clk``
domain has not yet served when its reset takes effect waits, and is served
after the reset ends. One that it served just before is acknowledged as
usual, and the reset then returns the register to its reset value. The two
cannot be told apart at the port, so software programs the registers again
after a core reset. A request raised in the first cycle after the reset ends
is served normally.

``cfg_rst_n`` resets the register port. ``cfg_ack`` is low from the fourth
rising ``cfg_clk`` edge after ``cfg_rst_n`` falls until the next request is
acknowledged. ``cfg_rdata`` may change at the first four of those edges and
is 0 after the fourth until the next acknowledge. A request whose ``cfg_ack``
is high at one of the first three of those edges has completed, and any other
request is cut. A request that is cut by this reset is abandoned and is not
acknowledged. Its write takes effect if the ``clk`` domain had already seen the
request and not otherwise, so software must write the register again. The
``clk`` domain is not affected and binning goes on. A request raised in the
first cycle after the reset ends is served normally.

Ordering and contention
-----------------------

=====================================================  ==============================================
Case                                                   Outcome
=====================================================  ==============================================
Several appends to one bin                             In append order. The bin's entries are
                                                       consecutive and in submission order.
Two groups in a row that need the same bank            The second waits one cycle. Order is kept.
A segment's group and the next segment's group of      The shared tile is a certain merge and is
the same strip share a tile                            dropped without using the bank.
Register write during a frame                          Takes effect at a frame boundary, as in
                                                       Frames and headers.
Register read of a counter that is counting            Value at some cycle during the request.
Clearing write to a counter in a cycle with events     The counter is set to the number of its
                                                       events in the cycle in which the write
                                                       takes effect (0 to 4 entries or drops, 0
                                                       or 1 frame ends or primitives), so no event
                                                       is lost or counted twice. Release 1.0.4
                                                       (``ID`` 0x4249_4E01) set it to 0 and lost
                                                       those events.
``START`` while ready or busy                          Ignored.
Frame-end beats back to back                           Each gives its own header dump, in order.
Request across ``rst_n`` or ``cfg_rst_n``              As in Resets.
=====================================================  ==============================================

Performance
-----------

The bin state is held in 16 single-ported banks. Tile (``tx``, ``ty``) is in
bank ``(tx mod 4) + 4 (ty mod 4)``, so the four tiles of a group are in four
different banks.

A primitive whose tile box has ``G`` groups takes ``G`` cycles in the walker,
one group a cycle. It takes one more cycle only when its first group needs a
bank that the previous primitive's last group used one cycle earlier, except
for a shared tile that is a certain merge. A bank takes one append every two
cycles, including two appends to one bin, and this is where that rate shows.
An empty tile box takes one cycle.

The latency of a primitive is counted in ``clk`` cycles from the transfer of
its last vertex to the transfer of the list-write beat that carries its
entries. For a primitive with one group, with both queues empty and
``lw_ready`` high, it is at most 20 cycles.

The sustained workload figure ``groups_per_kcycle`` is the number of groups
of the workload's primitives, from the reference model, times 1000, divided
by the cycles from the transfer of the first vertex to the transfer of the
last list-write beat of the window. The goal is at least 900 with four
append lanes.
