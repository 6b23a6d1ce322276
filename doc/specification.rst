Binner specification
====================

The binner sorts a GPU's lines and points into screen tiles. Vertex setup
sends screen-space vertices, and for every 32x32 pixel tile that a point or a
segment can light, the binner appends one entry to that tile's bin list in
memory. The rasterizer later walks each bin's list. The block runs at 1.0 GHz
on the seven-metal ASAP7 stack (M1 to M7), is implemented flat, and holds 19
SRAM macros. What is seen at the ports is specified in the Binner interface
document. This document describes how the block is built and why its sizes
and margins are what they are.

Data flow
---------

A vertex goes through these units, one after another, and each passes one
item a cycle.

====================  ======  ========================================================
Unit                  Cycles  Work
====================  ======  ========================================================
input_stage           1       stream skid register, packs a beat into a 64-bit record
sram_fifo             1       input queue, one 256x128 macro with two records a word
primitive_assembly    2       points and strip segments, primitive index, stipple phase
expander              2       region of each point or segment, tile box clipped to
                              the screen
edge_setup            4       band function at the box origin and its tile steps
coverage_walker       2       one 2x2 tile group a cycle, band test, merge drop and
                              bank rule
bank_crossbar         1 + 1   request bus to the 16 banks, result bus back into a record
bin_bank (16)         2       read, modify with forward, pending write
record_queue          1       two 256x128 macros, one record per group
output_packer         1       four-slot beats, byte addresses; its register is the
                              output register
====================  ======  ========================================================

frame_control clears the bins after ``START`` and writes the header table at
each frame end. register_port and register_file carry the register requests
from ``cfg_clk`` into the core clock domain, where the registers and counters
live.

The sum of the cycle column is 18, which leaves two cycles of the 20-cycle
latency goal. The walker's idle cycle, when it is needed, adds one. Any stage
added on this path must be paid for by removing one elsewhere.

Geometry
--------

Coordinates are signed 16-bit numbers in 1/8 pixel, so the screen and its
guard band span -4096 to +4095.875 pixels. A tile is 256 units. The largest
screen is 64 x 64 tiles (2048 x 2048 pixels), which fixes 4,096 bins.

The region of a segment is the intersection of its box and its band, as the
interface document defines them. The box is axis aligned, and the band is the
set of points within ``hw`` of the segment's line along the minor axis. Both
are convex, and the projections of their intersection on the x axis, the y
axis and the band's normal are the same as those of the box and of the band.
The separating axis theorem therefore says that a tile meets the region exactly
when it meets the box and meets the band. The walker checks the box by walking
it and the band by two compares at each tile's best corners, which makes the
coverage test exact rather than conservative.

The band function ``D = dx (y - y0) - dy (x - x0)`` is evaluated once by edge
setup at the box origin. Moving one tile east adds ``-256 dy`` and one tile
north adds ``256 dx``, so the walker only adds. The widths follow from the
coordinate range. ``dx`` and ``dy`` need 17 bits, the products 34, and ``D``
anywhere in the box fits in 36. The threshold ``hw M`` is at most
1020 x 65535 and fits in 28 bits.

The two long sides of the quad are the band's edges, and the two end caps are
axis aligned and coincide with the box. Edge setup therefore needs two
products for ``D`` and one for the threshold, rather than two for each of four
general edges. The interface keeps the four-edge description of a wide line
(a minor-axis-offset parallelogram) and of a thin line (the diamond-exit
bound), and this is how it is evaluated.

Bin state
---------

Tile (``tx``, ``ty``) lives in bank ``(tx mod 4) + 4 (ty mod 4)`` at word
``16 (ty div 4) + (tx div 4)``. A 2x2 group touches four different banks, and
two groups walked one after the other in one box never share a bank, since
they differ by two tiles in x or in y.

===========  ======  ==============================================================
Bits         Width   Field
===========  ======  ==============================================================
[21:0]       22      tail: index of the next entry, ``b 2^CAP + fill``
[32:22]      11      fill count, 0 to 1024
[33]         1       overflow
[34]         1       empty: no primitive appended since the clear
[51:35]      17      last primitive index
[63:52]      12      stipple phase of the last entry
===========  ======  ==============================================================

Once a list is full its tail is not read again before the clear, so the bank
lets the tail advance on a drop as on an append. This keeps the fill compare
out of the carry path of the 22-bit increment. The tail needs 22 bits for
4,096 bins of up to 2^10 entries. The stipple
phase needs 12 bits, since a stipple pattern repeats after at most 16 x 256
pixels. That leaves 17 bits for the last primitive, so the per-frame primitive
index is 17 bits wide and 0x1FFFF is kept as the overflow index. A separate
empty bit means that primitive 0 is never merged into a cleared bin.

Bank pipeline
-------------

A bank is single ported and takes one append every two cycles. In the first
cycle the request register holds the request and the macro reads the word.
In the second cycle the macro's output is compared with the pending-write
register, which is taken instead when it holds the same word, and the new word
is formed: merge, drop or append, the 22-bit tail increment and the fill
count. The result goes into the pending-write register and the result
register. The pending write is made at the next edge at which the macro does
not read, and since a bank never reads in two cycles in a row, there is always
one.

The walker keeps the rate. It drops a tile whose bin and primitive match a
covered tile of the group it issued the cycle before, because such an append
is a certain merge. Any other bank shared with that group costs one idle
cycle. A polyline of short segments inside one tile therefore takes one cycle
a segment. Two unrelated primitives in a row share a bank quite often, and
the idle cycle is the price of the single-ported banks.

Appends leave the banks two cycles after issue, and nothing can stall them
there. The walker therefore issues a group only while it holds a credit for
its record in the output queue, and a credit comes back each time the packer
takes a record.

A looser idle rule, with no idle cycle when the shared bank's tile differs,
was tried in the append pipeline model and fails. Three groups in a row that
reach one bank at words 0, 1 and 0 never leave the single pending-write
register an edge without a read, so the first pending write is overwritten.
The rule above is therefore kept as it is.

Sustained workload
------------------

The throughput goal is measured on one fixed workload, which is not tuned to
the design. It is a stream of 2,000 items with a fixed seed (111) on a
1920 x 1080 screen (60 x 34 tiles) with ``CAP`` 8:

* 1,200 polyline segments (60%), in polylines of 16 to 64 segments of 16 to
  96 pixels each, width 1,
* 400 wide lines (20%), 4 to 16 pixels wide and 64 to 512 pixels long,
* 400 smooth points (20%), 16 to 128 pixels.

The primitives are shuffled and sent back to back with ``lw_ready`` held high
in the measured window. The reference model gives 8,406 groups for it. A
second window of 500 items follows with short ``lw_ready`` stalls, to show
that the output queue keeps its rate after a stall (design review R1). The
testbench prints ``FIGURE groups_per_kcycle N`` for the first window, and the
goal is at least 900 with four lanes.

Append lanes
------------

The walker sends one 2x2 group a cycle and a list-write beat has four slots,
so four lanes carry every tile of a group. With ``LANES`` below 4 a group with
more covered tiles than lanes takes extra cycles. Above 4 nothing is gained,
because no more than four tiles are ever issued together, while the request
and result buses grow. The requirements accept 2 to 6 lanes, and the RTL
offers 2 to 4 for this reason. The setting chosen from the first synthesis is
recorded in runs/.

Queues
------

The input queue holds two 64-bit vertex records in each 128-bit word of one
256x128 macro, so it holds 512 vertices. Pairs are written and read in
alternate cycles, so one vertex goes in and one comes out every cycle, and a
vertex bypasses the macro while the queue is empty.

The output queue holds one 125-bit record per group rather than packed beats.
Two single-ported macros used as one 256-bit word could not take a beat in and
send one out in the same cycle, and under a short ``lw_ready`` stall the queue
would then pass half a beat a cycle. Records go to macros A and B in turn, with
a one-record register on each side to restore the alternation after a stall.
The 512 records equal the credit pool of the walker.

The packer keeps its own list and header bases. They are loaded from a marker
record that frame_control sends behind the last header record of each frame
end, and after ``START``, so a frame's header words use that frame's base even
when ``lw_ready`` holds them back while software has already written the next
frame's base.

Frames
------

After a core reset the registers accept writes but the bins are not
initialized. A write of ``CTRL.START`` copies the frame-scoped registers into
working copies and clears every bin with the copied ``CAP``, which takes 256
cycles with all 16 banks written in parallel. Only then does ``vtx_tready``
rise. The first frame therefore uses the addresses, capacity and screen size
that software programmed before it.

At a frame end the walker stops, the banks drain, and frame_control copies
the registers again and reads each bank word. For each word it sends four
header records and writes the cleared word back with the new ``CAP``. The
dump is limited by the output, at four header words a beat, and takes about
1,024 cycles. Primitive assembly holds the next frame's vertices back until the
clear has finished, so no primitive is clipped or numbered with the old
settings.

Clocks and resets
-----------------

=============  ========  =================================================
Clock          Period    Domain
=============  ========  =================================================
``clk``        1.0 ns    everything but the register port's capture logic
``cfg_clk``    10 ns     register port, asynchronous to ``clk``
=============  ========  =================================================

In scan shift both clocks run at 10 ns.

Each reset passes through two synchronizing flops and one more register in
its own domain, so both its assertion and its release are synchronous. The
logic resets synchronously, because ASAP7's scan flops have no asynchronous
reset. ``vtx_tready`` and ``lw_valid`` are gated by the same registered reset,
so no transfer completes at or after the edge at which the logic behind the
port is reset. An asynchronously asserted reset would fall in mid-cycle, and
a port gated by it could still be sampled high by the other side at the next
edge while the logic is being reset.

The register port crosses the clocks with a four-phase handshake. The
request level passes a two-flop synchronizer into ``clk`` and the address and
data, held in ``cfg_clk`` flops, are qualified by it. The acknowledge comes
back the same way, with the read data held stable in a ``clk`` register. Each
crossing has a ``set_max_delay`` of one core period and no hold check.

Three flops of the handshake are left without a reset, each for a case that
the Murphi model found. The ``cfg_clk`` capture registers are not cleared by
``cfg_rst_n``, because the ``clk`` side may already have seen the request and
would then make the access from cleared registers. The read data register is
not cleared by ``rst_n``, because a short core reset could clear it while the
port samples it. And ``rst_n`` clears neither the request synchronizer nor the
acknowledge level, because a request that the core had already served would
otherwise be served a second time after the reset and acknowledged twice.
During a core reset no access is made and the acknowledge can fall but not
rise. The model also showed that the handshake needs at least five ``clk``
edges in each ``cfg_clk`` period when ``cfg_rst_n`` cuts a request, so the
register clock must stay at least five times slower than the core clock. The
specified clocks give ten.

RTL freeze
----------

The RTL is frozen at commit b11b1f8 (every file in rtl/). A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

The outline follows from the frozen netlist. ``make outline``
(checks/outline.tcl) takes the placed netlist's area after scan. For the
outline that commit 71f6b05 fixed, it read a placement in the first-cut
300 x 150 um core that has no run record of its own: 6,197 um2 of cells,
229 um2 of taps and 15,449 um2 of macros. That gives a 2:1 die of
293.76 x 146.88 um, long side west to east, with a core of
289.44 x 142.56 um inside a 2.16 um margin, at 53.0% utilization. The flow
lays out exactly this outline (flow/settings.tcl), and the first placement
after the floorplan review (place-3) used 53.0% of its core.

Floorplan
---------

The core is 289.44 x 142.56 um. Data flows west to east through the middle
band, and the macros sit on the north and south edges, out of its way. The
vertex pins and the input queue are at the west end, then the front end
(input stage, primitive assembly, expander and edge setup), the walker and
crossbar in the band between the two bank rows, the record queue at the east
end of the band, and the output queue pair with the packer against the east
edge, where the list-write pins leave.

==================================  ==============================  ==================
Object                              Place (core, um)                Orientation
==================================  ==============================  ==================
input queue                         x 0 to 16.72, y 58.56 to        MY, pins east
                                    142.56
front end                           x 0 to 45, south of and beside
                                    the input queue
banks 0 to 7                        y 100.56 to 142.56, four pairs  MY and R0 pairs,
                                    from x 47.24 to 231.00          pins facing an 8 um
                                                                    channel
banks 8 to 15                       y 0.024 to 42.024, same x       R180 and MX pairs,
                                                                    pins facing an 8 um
                                                                    channel
walker, crossbar, bank logic        middle band, y 42 to 100.56
record queue                        east end of the middle band
output queue                        x 237.00 to 280.44, y 29.28     A MY, B R0, 10 um
                                    to 113.28                       channel
packer and output registers         strips north, south and east
                                    of the output queue
==================================  ==============================  ==================

The south row is the north row mirrored top to bottom (S and FS in the
DEF), so that in both rows the macros' read data pins lie at the end of the
channel nearest the middle band. It sits 0.024 um above the core's edge,
which puts the mirrored macros' pins on the M4 tracks (run route-2).

The vertex pins are on the west edge (y 6 to 56), the list-write pins on the
east edge over 70 um centred on the core (y 36.28 to 106.28), the register
port on the north edge between the input queue and bank 0 (x 19.5 to 45),
and ``clk`` and ``rst_n`` on the north edge in the centre gap between the
bank pairs (x 139.1). The scan ports are on the south edge outside the bank
row, chains of the west half at x 2 to 45 and of the east half at x 242.4 to
285.4. Each group's pins are spread evenly over its span, half a pin step in
from either end, and the integration notes give where they land in die
coordinates. Only M5 to M7 pass over a macro, so the wide buses stay in the
middle band. The request bus carries ``LANES`` slots of
about 48 bits east, and results return on one ``LANES`` x 64-bit bus that each
bank drives into its request's slot.

The width of the core is shared out from the east edge, since the output
queue pair and the bank rows have fixed sizes and the front end takes what
is left:

==========================================  ==========  ==================
Part                                        Width (um)  x (core, um)
==========================================  ==========  ==================
east strip (packer, list-write registers)   9.00        280.44 to 289.44
output queue pair and its channel           43.44       237.00 to 280.44
gap to the bank rows (two 2 um halos and    6.00        231.00 to 237.00
2 um between them)
bank rows: four pairs of 41.44              183.76      47.24 to 231.00
(16.72 + 8 + 16.72), two 4 um pair gaps
and the 10 um centre gap
front end and output of the input queue     47.24       0 to 47.24
==========================================  ==========  ==================

The input queue takes 16.72 um of the west part plus its 2 um halo, so the
front end has a 26.5 um column east of the input queue (y 58.56 to 142.56) and
the whole 45 um width south of it (y 0 to 58.56), about 5,100 um2, next to the
vertex pins and the input queue's pins. The middle band is 58.56 um high and
183.76 um long, about 10,800 um2 for the walker, the crossbar and the bank
logic, and the strips around the output queue add about 3,800 um2 for the
packer. At the frozen outline the placed cells (6,410 um2 with taps in
place-3) take a quarter of the area outside the macros.

Each bank pair faces an 8 um channel with its two macros' 278 signal pins
(139 each, on M4 along the 42 um edge). The channel opens into the middle band,
where each bank's logic sits at the channel's mouth. The output queue's 534
pins need its 10 um channel, since a 5 um one leaves only about 280 free
vertical tracks. The first-cut plan centred the bank rows on a 300 um core;
at the frozen outline that would need 296.6 um, so the rows move west against
the front end and keep the east gap of 6 um to the output queue.

Macros and cells, at the plan's sizes:

==================  =====  ================  ===========
Macro               Count  Size (um)         Area (um2)
==================  =====  ================  ===========
fakeram_256x64      16     16.72 x 42        11,236
fakeram_256x128     3      16.72 x 84        4,213
==================  =====  ================  ===========

Power grid
----------

M1 and M2 carry the follow-pin rails. M5 straps run north to south over the
whole core and join the macros' M4 pins. M6 (east to west) and M7 (north to
south) form the top mesh. The chip's bumps reach M7 on a 50 um array, VDD at
x = 12.5 + 50 i and VSS at x = 37.5 + 50 i, both at y = 25 + 50 j from the
die's lower-left corner. Each bump lands on a 16 x 16 um footprint, and every
M7 strap of its net that crosses the footprint is fed there.

The static drop limit is 3% of 0.7 V, 21 mV per rail. With 3 mW for each
256x64 and 5 mW for each 256x128 macro, the macros take 63 mW, and the logic
about 20 mW more, so each rail carries about 119 mA. We share the 21 mV out as
14 mV in the M6 and M7 mesh, 4 mV in M5 and the vias, and 3 mV in the rails.
Straps are at most 0.544 um wide. Over the middle band, M6 and M7 straps take
at most 20% of those layers' tracks, so that the wide buses can cross. Over
the front end, the macro rows and the east strip they may be denser where the
drop map calls for it. Nothing is drawn above M7.

Clock tree and scan
-------------------

Each clock has one tree from its north-edge pin. ``clk`` enters in the
centre gap of the north bank row (x 139.1), so that the trunk runs straight
down into the middle band, and the tree spreads from there west to the front
end and east to the output queue over M4 to M7. ``cfg_clk`` enters with the
register port between the input queue and bank 0 and clocks only the 80
registers of the port.

The 96 clock gates are placed by the placer beside the registers that they
gate, one gate to each enable (a bank's request, result and pending
registers each have one, at the channel's mouth). The tree builder
(``clock_tree_synthesis``) makes an H-tree of BUFx16f and BUFx12f buffers
from the pin to the gates and to leaf buffers, and a subtree below each
gate. Leaves drive at most 20 sinks within 25 um, which keeps every clock
pin's slew under the 60 ps limit at TT. We estimate clock wires on M5
(``set_wire_rc -clock -layer M5``), which the tree mostly uses. A register
that the builder leaves on a trunk net gets a buffer of its own.

Two kinds of long clock wire are mended after the builder. A clock gate
(ICGx1) that the builder left far from its subtree's first buffer drives
that wire itself, with 90 to 120 ps of slew at SS, so a gate whose output
slew is over 40 ps at SS gets a BUFx12f beside it. A leaf buffer that the
legalizer pushed away from its sinks (down a bank channel, say) gets a
second buffer at its sinks' centre when a sink's slew is over 40 ps at SS.
The 40 ps is taken at SS against the 60 ps limit at TT, since the routed
wires read up to 15 ps more slew than the placement estimate (run cts-6).

The 19 macro clock pins are taken off the net before the tree is built,
since the builder would otherwise give them a tree of their own, clocked
well before their registers. Each macro is then hung on the net that clocks
the nearest clock gate of its logic, through a BUFx12f at its clock pin.

The builder does not balance gated and ungated branches well. A gated
register sees the gate and the gate's subtree (two or three buffers) where
an ungated one sees only a leaf, so after the builder the registers' clock
arrivals spread over about 190 ps at SS (run cts-2). We then balance the
tree ourselves. The sinks are grouped by the cell that drives them, and each
group whose latest sink is earlier than a target, the 95th percentile of the
groups, gets BUFx2 delay cells (about 25 ps each at SS, driving a leaf
buffer) ahead of its leaf buffer, or a buffer of its own behind the driver
where that driver also clocks a gate or another buffer. Delay cells are
buffers like the tree's, so most of the balance found at SS holds at FF. A
group with port registers is never delayed past the target, since the
specification holds those registers within 50 ps of the mean arrival. The
macros aim 20 ps ahead of their registers, which eases their 50 ps of input
hold and gives their read paths, the tightest in the design, a little more
time. Groups later than the target are left as they are: moving a branch up
the tree to an earlier net trades buffer delay for wire delay, which scales
differently between SS and FF (run cts-1), and delaying every group to the
latest one costs more hold at FF than it saves (run cts-3).

The target insertion delay follows from the tree's depth. From the pin to a
gated register there are about four buffer levels of some 30 ps at SS to the
gate, the gate (about 40 ps), two or three subtree levels, and the wire, so
about 400 to 450 ps at SS. Run record-13 measured 398.4 ps mean on the
extracted final design, a little under this estimate. The goal for the skew
over all register and macro clock pins is 60 ps at SS: 10 ps of balancing
tolerance around the target, up to 25 ps of rounding to whole delay cells,
about 10 ps of wire skew within a leaf, and the macros' 20 ps lead. The 5%
of groups later than the target are left as they are, and they set the skew
(see the README for the measured figure). A target at the 80th percentile
left 72 ps of skew at placement, and one at the 98th needed 6,047 hold
buffers in the functional repair against about 5,000 at the 95th (run
cts-7). The flow's clock report (flow/clock_report.tcl) gives skew and
insertion delay at SS and clock pin slew at TT after the tree, after global
route and on the extracted final design.

A scan flop's SI is fed straight from its chain neighbour's QN, so that
path is a clock-to-output alone (about 38 ps at FF) against the SI hold
time, the 10 ps uncertainty and the derate on both clock branches. The
check is the same in the functional and the shift mode. Within one leaf it
passes, but a link to a leaf clocked later costs a buffer. Chains stitched
by placement alone joined two leaves in 4,133 of their 7,214 links, and
3,847 hold buffers served scan inputs at global route (record-9). The
clock tree stage therefore reorders every chain once the tree is balanced,
as described below, and 566 were left (run cts-8).

The hold buffers left serve logic paths. The macros ask 50 ps of hold on
every input, which a register one or two gates ahead cannot give at FF, and
short paths between registers on different leaves pay for the skew. Hold is
repaired with a 5 ps margin after the tree, in shift mode and after global
route, and the ECO stage on the routed design mends what extraction shows
against the margin given under Timing margins below. Extraction reads hold
at FF about 11 ps worse than global route did (record-4: +3.4 ps at global
route, -8.1 ps after detailed routing).

The ECO runs one session for each mode and corner, SS ahead of FF. The
first pass repairs with ``repair_timing``, and a second pass gives every
pin still under the margin a BUFx2 of its own. Each session loads a single
corner, as sign-off does. The port budgets count from the register nearest
the mean clock arrival, and with two corners loaded that register is chosen
for both at once, which put the budgets up to 4 ps away from sign-off's
(run eco-3). A session at FF cannot see setup at SS, so the SS session
ahead of it lists the endpoints with less than 40 ps of setup slack at SS,
and their nets take no hold buffer at FF. Each edit is routed in a session
of its own, since the router can stop on a pin without an access point
(DRT-1231) and does not recover within the session (run record-5).

Scan is full scan with muxed scan flops, in chains of at most 400 flops of
one clock each. The number of chains follows from the flop count of the
first synthesis. After global placement the flops of each clock are split
by recursive bisection into one compact patch per chain, each patch goes to
the nearest free pair of scan ports, and the chain runs from the flop
nearest ``scan_in`` to the nearest unvisited flop each time. Once the tree
stands, each chain keeps its flops and its two end flops and is rewired in
between: through the first flop's leaf, then through the other leaves from
the latest clock arrival at SS to the earliest, nearest flop first, and
into the last flop's leaf. A link then crosses only to an earlier leaf,
except on the way into the two end leaves. The chains grow from about
12 mm to 32 mm of flop-to-flop wire (cts-8).

Timing margins
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% on-chip variation and 30 ps
of uncertainty, and hold at SS and FF with 10 ps. The SRAMs have a typical
view only, so they carry a 10% derate and their figures are estimates.

The block is closed with 7 ps of hold slack at SS and FF in both modes. A
chip times the block flat among its own logic, and the sign-off command's
help (closing, ASAP7) gives hold inside a block as 4 to 6 ps worse there
than in the block alone. The margin takes the worst of that, 6 ps, and
1 ps more for the difference allowed between the flow's own timing, which
the ECO repairs against, and sign-off's. The ECO stage repairs to this
margin (``hold_margin`` in flow/eco.tcl).

The tightest path is the bank's: macro clock-to-output (about 240 ps with
derate), the wire to the bank logic, the forward select, the 22-bit increment
and the select into the pending-write register. It is about 830 ps at SS in
LVT and 980 ps in RVT against 970 ps, so the bank logic is placed within about
20 um of its macro's pins and may use LVT and SLVT cells. SLVT is held to at
most 25% of all cells. The vertex and list-write ports have 450 and 500 ps of
outside delay, so ``vtx_tvalid`` and ``lw_ready`` each go into a single flop
before any fan-out.

Release 1.1 ECO
---------------

Release 1.0.4 (commit 9a01f81) has gone to the chip, so its placement, clock
tree and pins are frozen. Release 1.1 changes one function, the clearing
write of a counter, and comes as a functional ECO on release 1.0.4's final
routed database. The frozen flow still builds that database, and
``make eco1-views`` builds the ECO from it under build/eco1.

In release 1.1 a write to ``FRAME_COUNT``, ``ENTRY_COUNT``, ``DROP_COUNT``
or ``PRIM_COUNT`` sets the counter to the events of the cycle in which the
write takes effect, and ``ID`` reads 0x4249_4E02. The counters add the
event counts registered one cycle earlier, so the new next state is
``clear ? increment : count + increment``. The increment is 3 bits wide
for entries and drops and 1 bit for frame ends and primitives, so only
the counters' low bits change. The RTL change is eco/counter_clear/rtl.patch,
and make applies it to a copy of rtl/.

Changed registers
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the frozen synthesis script. Both
netlists are then cut at their registers, clock gates and macros
(eco/flow/cones.py), and Yosys's equiv proves each register, clock gate
and macro input of one equal to the other's (eco/flow/changed.tcl). An
input that it cannot prove is taken as changed. Before that, both views must
have the same register, clock gate and macro pins. In run eco1-1 equiv
proved 25,240 of 25,250 points, and the ten left are exactly the ones that
the patch changes:

=============================================  ========================
Register input                                 Change
=============================================  ========================
``counter_value[0]`` (``FRAME_COUNT`` bit 0)   clear loads the increment
``counter_value[32:34]`` (``ENTRY_COUNT``)      clear loads the increment
``counter_value[64:66]`` (``DROP_COUNT``)       clear loads the increment
``counter_value[96]`` (``PRIM_COUNT`` bit 0)   clear loads the increment
``read_data[1:0]``                             ``ID`` 0x...01 to 0x...02
=============================================  ========================

Edits
~~~~~

The fan-in cone of each changed input is taken from the patched netlist
and copied into the database (eco/flow/patch.tcl). A cone ends at
registers, macros and ports, which keep their names from synthesis, and
at a named net that both netlists and the database have and that equiv
proved equal, such as ``core_reset``. Gate and net names from synthesis
do not match between the two runs, so the cone's own cells and nets get
new names (``eco1_cell_N``, ``eco1_net_N``). A leaf that a buffer tree spreads over the block, such as
``core_reset``, is taken from the buffered copy whose driver stands nearest
the changed registers, so that the long net keeps its wires. Each changed
register input is moved to its new cone, and the gates that then drive
nothing are removed, back to registers, macros and ports. The patch is
applied only to the database of record-13, whose md5 sum make checks first.

Each new cell is placed at the mean of the placed pins of its nets, in
cone order, and legalized with every start cell locked. Plain fillers come out first and
are laid again at the end by flow/finish.tcl. The decaps fill most of the
free sites, so they come out for the legalization and each goes back to
its place, except where a new cell now stands. Only the nets whose pins
changed lose their wires and are routed again, with the frozen ECO's
routing script (flow/eco_route.tcl).

Timing is then repaired one mode and corner a session, func and shift at
SS and then FF, in two passes, as the timing ECO does (eco/flow/repair.tcl).
Every start cell is dont_touch, so the repairs size only new cells and
add buffers. Hold is repaired to the 7 ps margin of Timing margins, and
the configuration holds the sign-off hold slack of each mode at SS and FF
to that margin.

Cell budget
~~~~~~~~~~~

The cones of the ten changed inputs hold 104 cells in the patched netlist.
They bring their own copies of the address decode, the request gate, the
reset buffering and the read multiplexer of bits 0 and 1, which the old
logic shares with registers that stay, so the sweep removes only 40 gates
(run eco1-1). The new register inputs have 22.8 ps or more of hold at FF,
so they need no delay buffer. The rerouting around the patch moves a few
clock arrivals by up to 1.6 ps (the input queue's macro clock in run
eco1-1), and the 1.0.4 timing ECO left 476 endpoints within 2 ps above the
7 ps margin at FF. In run eco1-1, 8 endpoints in func and 10 in shift fell
under the margin, and each takes one delay buffer. The budget allows three
times that, since each repair's own routing moves timing again, so the ECO
may add at most 104 + 30 = 134 cells and remove at most the 40 gates of the
old cones. No start cell may be moved or resized. Decaps and fillers are
not counted: the sign-off command's placement comparison leaves them out,
and the decaps under new cells (90 in run eco1-1) stay out.

Untouched layers
~~~~~~~~~~~~~~~~

The new cells change the base layers, so release 1.1 needs a full mask set.
On the metals, a leaf net of a cone is routed again whole, and the
registers that the read multiplexer reads lie up to 110 um west of the
register file, so their nets cross on M5 to M7. In run eco1-1 every metal
and via layer from M1 to M7 carried changes (one via on M7, five shapes on
M6). The release run changed 267 nets on every metal and via layer from M1
to M7, six of them on M7, since the hold buffers at the input queue's
write data moved five nets there too (record-14, ``make eco1-layers``), and
the configuration holds no layer. A routing session that held
every other net as a special net would keep the upper layers, and is not
done here.

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 adds a speed grade of release 1.1, binner_fast, whose ``clk``
runs at 909 ps (1.1 GHz) at SS, 0.63 V, 100 C with 5% on-chip variation.
It is the release 1.1 RTL unchanged, in the released outline of
293.76 x 146.88 um with the same pins in the same order. Every other target
is release 1.1's, with the port budgets kept in nanoseconds, since the
wires to the neighbours do not get faster. The one change besides the
period is the static drop, which is judged with the macros' power scaled
with the clock, 3.3 mW for each 256x64 and 5.5 mW for each 256x128. The
grade's configuration (binner_fast) holds these limits.

The grade is built under build/fast by the frozen stage scripts, which read
the grade's settings (fast/flow/grade.tcl) and constraints
(fast/constraints/) in place of release 1.1's. SLVT stays in the dont-use
list of every frozen stage. Only the grade's own Vt-swap stage
(fast/flow/vt_swap.tcl) places it, after detailed routing, and a recovery
stage at the end swaps it back to LVT where the slack allows (run fast-1).
This section is the plan for that flow and was written before its first
routed run. Figures marked as estimates rest on scaling or on the macros'
typical view.

Where the 91 ps go
~~~~~~~~~~~~~~~~~~

Shortening the period from 1,000 to 909 ps takes 91 ps from every
functional setup check. Port paths lose it too, because their budgets stay
in nanoseconds, and so do the crossings, whose maximum delay is one core
period. A path of release 1.1 therefore fails at 909 ps exactly when it had
less than 91 ps of slack at 1.0 GHz. Release 1.1 signed off with +30.4 ps
(record-14) and 1.0.4 with +30.0 ps (record-13).

We timed release 1.1's final database from record-14 again at SS with its
SPEF and the grade's constraints, leaving the database unchanged. It reads
-60.6 ps of WNS and -4,775.9 ps of TNS over 297 failing endpoints. 1.0.4's
database, which has record-13's md5 sum, gives -61.0 ps and -4,676.6 ps,
with every class below within 3.0 ps. The grade's synthesis gives release
1.1's netlist byte for byte (run fast-1), so these classes are the grade's.
The slack at 1.0 GHz in the table is the figure at 909 ps plus 91 ps.

========================  ==========  ==========  ===========  ==========  ===========================
Path class                1.0 GHz,    909 ps,     Endpoints    909 ps,     Closed by
                          record-14   record-14   under 0 /    fast-1
                          (ps)        (ps)        under 20 ps  placement
                                                               (ps)
========================  ==========  ==========  ===========  ==========  ===========================
crossbar broadcast gate   +30.4       -60.6       1 / 1        not seen    SLVT on its enable cone
enable                                                         (a)         (71 cells), resizing
record queue into the     +38.0       -53.0       140 / 224    -68.1       resizing and buffering of
packer's beat registers                                                    the head register's fan-out,
and gate enables                                                           SLVT
coverage walker, with     +41.6       -49.4       6 / 18       +38.7       SLVT, resizing
edge setup's gate                                              (a)
enables
packer ``head_reg`` into  +44.8       -46.2       139 / 205    -22.8       SLVT, resizing
``lw_data``
register file counter     +61.3       -29.7       5 / 11       +10.7       resizing of the reset
gates from the core                                                        buffers, SLVT
reset
primitive assembly,       +79.0       -12.0       6 / 17       -34.0       resizing, SLVT
expander and the rest
bank forwarding compare,  +138.8      +47.8       0 / 0        +153.9      nothing
pointer increment and
select
macro read paths          +217.7      +126.7      0 / 0        +171.6      nothing
========================  ==========  ==========  ===========  ==========  ===========================

\(a) fast-1's placement report uses ideal clocks, which hide the gate
enables. A clock gate sits early in the tree. On record-14's database the
broadcast gate's clock pin sees the edge at about 177 ps at SS and edge
setup's product gate at about 150 ps, against a mean register arrival of
369 ps, as sign-off measures it (design review F4). A gate enable
therefore gets 190 to 220 ps less than a path between registers, and the
gate's own setup time (62 ps at SS for the RVT ICGx1) comes on top. The frozen clock tree stage, run by hand on
fast-1's placement, started its repair at -265.7 ps with these enables
worst.

The bank paths, which Timing margins takes as the tightest, keep
47.8 ps because the forwarding choice comes from a register
(``forward_reg``) and the bank logic sits at its channel's mouth. The macro
reads keep 126.7 ps. Neither class gets SLVT.

Resizing does most of the work. The frozen repairs size for the period
that they are given, and at 1.0 GHz they stopped once the release closed.
On fast-1's placement the frozen tree stage's repair, with LVT and RVT
only, went from -265.7 to +9.9 ps at placement parasitics (run fast-1).
The record queue's head register reaches the beat selection through two
placement buffers with 47 and 35 loads there (run fast-1), and buffering
and sizing shorten such a tree. No floorplan change is planned, since the grade keeps
the release's outline and macro places.

SLVT then covers what extraction takes back. To bound it, we swapped to
SLVT, in memory on record-14's database, every combinational cell on the
worst path of each endpoint with less than 20 ps at 909 ps (1,170 cells).
That left -23.9 ps, on a second path into the broadcast gate whose
NAND3x1 and OR3x1 drive long wires (79.8 and 83.4 ps), and -0.8 ps at a
packer gate enable. With the whole fan-in cone of those two enables
added (1,274 cells, 2.6% of all), the trial read +11.0 ps and 0 ps TNS at
SS, with no resizing and no buffer. Its wires are the routed 1.0 GHz ones,
so it is an estimate of what SLVT alone reaches, not a layout.

Useful skew is not planned. The worst classes end at clock gates, and a
gate's clock cannot come later without moving every register that it
gates. ``head_reg`` is a list-write port register, which must stay within
5% of the period (45.5 ps) of the mean arrival. Its clock arrives at
361 ps at SS, about 8 ps before the mean, so it could come at most about
38 ps earlier, less than the 46.2 ps that its outputs need. The frozen tree stage's balancing
would also have to change, and moving groups against it cost hold at FF in
run cts-3.

SLVT budget
~~~~~~~~~~~

Release 1.1's final database holds 48,412 cells, taps, fillers and decaps
aside, as the own Vt check counts them (record-14), so 25% is
12,103 cells. Every stage measures the share against its own count, and
before the Vt-swap stage it is 0% (fast-1 placed 41,723 cells). On
record-14's database at 1.0 GHz, the endpoints with less than 91 ps, and
then with 20, 40 and 91 ps of margin more, and the cells on their worst
paths, bound the swap:

=================================  =========  =====
Slack at 1.0 GHz (record-14)       Endpoints  Cells
=================================  =========  =====
under 91 ps (fail at 909 ps)       297        801
under 111 ps                       476        1,170
under 131 ps                       627        1,616
under 182 ps                       1,024      2,646
=================================  =========  =====

The budget gives each class about twice the trial's cells. The swap runs
once, on the routed design before the timing ECO, so that the ECO's hold
repair sees every swapped cell. The ECO adds hold buffers in LVT and RVT
and may resize a swapped cell, and since SLVT is dont-use there it can only
go back to LVT or RVT, so after the swap the share can only fall. It is
measured again after the ECO and after recovery. A second pass after the
ECO is not planned, because no stage would repair the hold that it takes
(design review F1).

====================================  ===========  ======
Class                                 Trial swaps  Budget
====================================  ===========  ======
crossbar broadcast gate enable        71           200
record queue into the packer          480          1,000
coverage walker and edge setup gates  115          300
packer ``head_reg`` into ``lw_data``  515          1,000
register file counter gates           38           100
assembly, expander and the rest       55           200
bank and macro read paths             0            0
total                                 1,274        2,800
====================================  ===========  ======

The 2,800 cells are 5.8% of 48,412. The class budgets are set from
record-14's wires, and the grade's own routed paths may share out
differently (design review F5), so the stage holds only the total. The Vt-swap stage stops at 15%
(7,262 cells) and reports, rather than take the remaining ten points of
the specification's 25%, since needing that many swaps would point to a
fault that swapping only hides. Flops, clock buffers and delay cells are
never swapped, for the reasons under Hold below. Clock gates keep their
flavour too, because a gate's delay is part of the gated clock's
insertion, so a faster gate moves every register below it against the
rest of the tree (design review F6).

The frozen settings read only LVT and RVT. The grade's settings add SLVT to
the flavours that every stage reads, behind LVT, so that each session after
the swap times its cells, and add its cells to the dont-use list, so that
synthesis and the frozen repairs never choose them (design review F2).

Clock tree
~~~~~~~~~~

The skew goal stays at 60 ps at SS over all register and macro clock pins
(release 1.1: 58.8 ps by the own report in record-13). Its parts, the
balancing tolerance, the rounding to whole delay cells, the wire skew
within a leaf and the macros' 20 ps lead, come from the frozen tree
stage and not from the period. At 909 ps the same 60 ps is 6.6% of the
period instead of 6.0%. The grade's limiting paths are not set by this
skew but by the gates' early place in the tree, which the table above
covers. SLVT never enters the tree, so the Vt stages cannot move the skew.

Hold
~~~~

The 7 ps margin at SS and FF in both modes is kept, and the frozen timing
ECO repairs to it after the Vt swap. An SLVT cell is faster at FF too, by
12 to 18% against LVT in the kit's tables (INVx1 13.6 to 11.7 ps, AO21x1
16.9 to 14.4 ps at the table's third slew and load), so a swapped cell that
also lies on a short path takes hold from it. In the trial above, hold at
FF fell from +7.0 to +4.4 ps in both modes, with 3 endpoints under the
margin (the packer's held slots into ``beat_first``), while 452 endpoints
in func lay within 2 ps above it before. Hold at SS did not move (+20.1 ps
func, +8.9 ps shift). A wider trial (1,616 cells on the paths under 40 ps) that also swapped
their 21 launching flops took SS hold in func from +20.1 to +7.9 ps on a
scan link, because a flop's QN drives its chain neighbour's SI directly,
and left 12 endpoints under the margin at FF. Flops therefore stay out of the swap. We
plan for a few tens of hold buffers from the ECO. The recovery stage only
slows cells, so it rechecks setup alone.

Power and drop
~~~~~~~~~~~~~~

Sign-off judges power at TT on the workload, at the signed-off period.
Dynamic power scales with the clock, and leakage does not. Record-14's
figures at 1.0 GHz split as below. The SS column scales the cells' dynamic
power by (0.63/0.7) squared and takes their leakage from the kit's Liberty
for release 1.1's cell mix. The macros have a typical view only, so their
TT figures stand at SS.

==============================  ===========  ============  ============
Power (mW)                      1.0 GHz, TT  1.1 GHz, TT   1.1 GHz, SS
                                (record-14)  (estimate)    (estimate)
==============================  ===========  ============  ============
macros, sign-off's addition     63.0         69.3          69.3
macros, Liberty, dynamic        52.1         57.3          57.3
macros, Liberty, leakage        2.45         2.45          2.45
cells, dynamic                  12.29        13.52         10.95
cells, leakage                  0.043        0.061         0.58
total                           129.9        142.7         140.6
==============================  ===========  ============  ============

The cells' leakage at 1.1 GHz includes the trial's 1,274 swaps (+0.018 mW
at TT, +0.108 mW at SS). An SLVT cell leaks about ten times its LVT
equivalent at TT and six times at SS, for 15 to 20% less delay at SS:

==========  ===========  ============  ===========  ============  ==============
Cell        LVT, TT      SLVT, TT      LVT, SS      SLVT, SS      SS delay, LVT
            (nW)         (nW)          (nW)         (nW)          to SLVT (ps)
==========  ===========  ============  ===========  ============  ==============
INVx1       0.50         5.10          4.83         30.7          23.7 to 20.0
BUFx2       1.34         13.6          12.9         82.1          35.2 to 29.3
NOR2x1      0.81         8.27          8.96         56.8          24.7 to 19.8
AO21x1      1.17         11.9          11.0         70.1          32.7 to 26.6
OA21x2      1.67         17.0          16.8         107           39.6 to 33.0
XNOR2x2     2.32         23.6          22.4         143           39.9 to 32.6
==========  ===========  ============  ===========  ============  ==============

Even the 15% stop would add only about 0.12 mW at TT and 0.7 mW at SS
(estimate), so leakage sets no limit here. The recovery stage still runs,
since a swap that no path needs only adds leakage.

The static drop follows the current. At about 130 mW, record-13 gave
1.89% on VDD and 2.18% on VSS, and record-14 the same 2.18% on the worst
rail. At 142.7 mW these scale to 2.08% and 2.40% (16.8 mV, estimate),
inside the 3% limit with the grid unchanged.

Released builds
~~~~~~~~~~~~~~~

The grade changes no frozen script, constraint or RTL file, and the
Makefile only includes fast.mk and the grade's checks. fast.mk exports
nothing and gives its variables only to its own commands. The grade's settings, constraints and
stages live under fast/, it builds under build/fast only, and fast.mk links
the frozen scripts into its run-time folder rather than copying them. ``make signoff``
still builds release 1.0.4 and the release 1.1 ECO as before, and the ECO
still checks 1.0.4's final database against record-13's md5 sum
(6df99d8f6e5b1db95426844e3ff20237) before its patch. After the ECO, make
also checks release 1.1's final database, GDS and netlist against
record-14's md5 sums (design review F3), so both releases stay byte for
byte as released.

Outcome
~~~~~~~

The first routed run (fast-2) needed far less than planned. The frozen
repairs, timing for 909 ps from the clock tree on, met setup at
placement parasitics and left -12.8 ps on ten output packer endpoints after
detailed routing. The swap put 50 cells into SLVT in one round, the timing
ECO then repaired hold to the 7 ps margin at FF in both modes, and the
recovery took 20 of them back. The signed-off design keeps +9.8 ps of setup
at SS with 30 SLVT cells (0.06%) and a drop of 2.39%. Release 1.1's
testbench, which the grade runs unchanged, assumes a ``cfg_clk`` period of
exactly ten clk periods and fails two runs at 909 ps, so the grade is not
signed off (Verification, The 1.1 GHz grade).

Verification
------------

The reference model in model/ computes every list write, header word,
counter and group count from the interface document. The self-checking
testbench compares the RTL against it. Its runs, and what each covers, are
in the Verification document. The register handshake and the append
pipeline were model-checked in Murphi before their RTL, as the Model checking
document describes.
