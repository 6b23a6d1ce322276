Binner integration notes
========================

The binner is one flat hard block, ``binner``, for the GPU's seven-metal
ASAP7 stack. The stack has no layer above M7 and the block fills M1 to M7,
so no chip wire passes over it, and the chip's supply reaches it at the
bumps, which land on its M7 straps. The block has a 1.0 GHz core clock, a
100 MHz register clock that is asynchronous to it, a reset for each, and a
scan shift mode at 100 MHz. What is seen at the ports and registers is
specified in the Binner interface document, and the reasons behind the sizes
and margins quoted here are in the Binner specification.

The figures below come from run record-13, ``make signoff`` in a fresh
clone of commit 9a01f81 (release 1.0.4) with an empty build folder on eight
threads. It gave SIGNOFF PASS with 29 checks passing and every own check
passing, ``make views`` built the views, and the release run of the
sign-off command (``signoff run signoff/binner.toml --release``) passed.
Against release 1.0.3 only the flow from the timing ECO on has changed. The
ECO times one corner a session and repairs hold to a 7 ps margin, a final
timing summary times both modes at SS, TT and FF, the Liberty views carry
the block's on-chip variation, and the hand-off SDC finds its reference
registers by its own query.

Record-12, a fresh clone of commit 32aeea0, ran the same flow except for
the Liberty views, which it wrote with nominal arcs, and their check. Both
runs built the databases up to detailed routing byte for byte as record-11
did, so the RTL, the placement, the clock tree and the routing are those of
release 1.0.3. The final layout differs from 1.0.3's only in the cells that
the ECO adds and their wires.

Record-7 (commit 40cc20f) was the first sign-off from a clean checkout and
release 1.0. Records 8, 9 and 11 (commits 90d42d5, 31ba1a0 and 6a30dda)
gave releases 1.0.1 to 1.0.3. Each table names its run and database. The
figures that record-13's run did not produce are the flow's drop estimates,
which ``flow/drop.tcl`` gave separately on record-10's databases (see IR
drop budget), one figure of record-8's late Liberty views, and those of run
views-4, which wrote the views with the derates on every load of the
clock-to-output tables, from a clean build of commit 58f228b (see Using the
Liberty views).

Release 1.1
-----------

Release 1.1 is release 1.0.4 with one change of function, made as an ECO
on its layout. A write to ``FRAME_COUNT``, ``ENTRY_COUNT``, ``DROP_COUNT``
or ``PRIM_COUNT`` sets the counter to the events of the cycle in which the
write takes effect, and ``ID`` reads 0x4249_4E02, so software can tell the
two apart. Ports, pins, the outline, the clock tree, the placement of every
1.0.4 cell, the port budgets and the constraints are those of release
1.0.4. The ECO adds 115 cells and removes 40 (Release 1.1 ECO
in the Binner specification), so the base layers change and the chip needs
a full mask set for the block. Its views come from ``make eco1-views`` in
build/eco1/flow/views and replace 1.0.4's as a whole. The figures below
are release 1.0.4's. Those of release 1.1 are in run record-14, and its
timing differs from them by less than 1.2 ps: setup +30.4 ps against +30.0 ps
at SS, hold +7.0 ps at FF in both modes, and shift hold +8.9 ps at SS
against +7.8 ps.

Release 1.2, the 1.1 GHz grade
------------------------------

The grade ``binner_fast`` is release 1.1's RTL laid out again for ``clk``
at 909 ps, in the same outline with the same pins in the same order, so
the chip can take either grade in the block's slot. The port budgets, the
modes, scan and the register port are those of release 1.1, and its
views come from ``make fast-views`` in build/fast/flow/views (GDS, abstract
LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC of each
mode and corner). They replace release 1.1's views as a whole. The grade
is not signed off: the testbench rows of signoff/pending are open (run
fast-2). The figures below are the grade's from run fast-2, beside
release 1.1's from record-14.

===============================================  ==================  ==================
Figure                                           Release 1.1         Grade
===============================================  ==================  ==================
``clk`` period                                   1.0 ns              0.909 ns
insertion of ``clk`` at SS, min / mean / max     363.3 / 398.7 /     353.4 / 382.5 /
(ps, own clock report, SPEF)                     422.4               405.3
insertion of ``clk`` at TT, mean (ps)            295.3               282.3
skew of ``clk`` at SS (ps)                       59.1                51.8
insertion of ``cfg_clk`` at SS, mean (ps)        163.2               163.1
mean register arrival of ``clk`` at SS, as       368.7               353.5
sign-off's port budgets count it (ps)
power at TT on the workload (mW)                 129.9               142.3
leakage at TT (mW)                               2.49                2.49
leakage of the cells at SS (uW, own report)      n/a                 311.7
static drop, worst rail                          2.18% (15.3 mV)     2.39% (16.8 mV)
SLVT cells                                       0                   30 of 48,840
===============================================  ==================  ==================

The macros carry almost all of the power and the leakage, and their
figures rest on the fakeram typical views, so they are estimates. The
drop is judged with the macros at 3.3 mW for each 256x64 and 5.5 mW for
each 256x128. The bump feed points and the power grid are release 1.1's,
so each bump's current rises with the power. At 0.7 V the block draws
about 203 mA on the workload at TT, against 186 mA at 1.0 GHz, or about
11 mA for each of its 18 VDD bumps if they share it evenly (estimate from
the sign-off power, 142.3 and 129.9 mW). The cells'
leakage at SS is the sum of combinational (115.8 uW) and sequential
(195.8 uW) cells from the recovery stage's report at 100 C. Leakage at SS
for the whole block, macros included, reads 2.85 mW there.

The views are read as release 1.1's are (Using the Liberty views below).
At 909 ps the list-write outputs keep +25.8 ps of setup at SS against
their 500 ps budget, and the vertex ready output and the register port
more.


Outline
-------

Coordinates are in um from the die's lower-left corner.

=====================  ======================================================
Item                   Record-13, final database
=====================  ======================================================
die                    293.76 x 146.88 um (43,147 um2), long side west to east
core                   289.44 x 142.56 um, 2.16 um inside the die on every side
utilization            52% after the floorplan (21,310 um2 of instances,
                       macros and tap cells included), 55% in the final
                       database (22,585 um2, decap and filler cells aside)
macros                 16 fakeram_256x64 (16.72 x 42 um) and 3 fakeram_256x128
                       (16.72 x 84 um)
layers                 M1 to M7, signal pins on M4 and M5
=====================  ======================================================

The outline was fixed at RTL freeze from 53% utilization of the frozen
netlist. The banks stand in two rows along the north and south edges, the
input queue in the north-west corner and the output queue pair at the east
end, and the logic fills the band between the rows. The abstract LEF blocks
M1 to M7 over the whole die, so the chip routes around the block.

Pins
----

``flow/floorplan.tcl`` finds the ports by name, puts each group on its edge
and spreads it evenly over its span on the layer's track grid. Bits go in
ascending order, so bit 0 of a bus is its southmost or westmost pin. Every
pin is a 0.024 um wide rectangle reaching 0.2 um in from the die edge. West
and east pins are on M4, north and south pins on M5. The tables give each
pin's centre along its edge in record-13's final DEF, and record-13's LEF
check found the abstract LEF's 537 signal pins at the same places.

The vertex stream is on the west edge, M4, from y 8.364 to 57.948, 131 pins
at a pitch of 0.336 or 0.384 um:

====================  ===  =====  ====================
Port                  Dir  Pins   y (um)
====================  ===  =====  ====================
``vtx_tdata[127:0]``  in   128    8.364 to 56.844
``vtx_tlast``         in   1      57.228
``vtx_tready``        out  1      57.564
``vtx_tvalid``        in   1      57.948
====================  ===  =====  ====================

The list writes are on the east edge, M4, from y 38.556 to 108.300, 262
pins at a pitch of 0.240 or 0.288 um:

==================  ===  =====  ====================
Port                Dir  Pins   y (um)
==================  ===  =====  ====================
``lw_data[255:0]``  out  256    38.556 to 106.716
``lw_keep[3:0]``    out  4      106.956 to 107.772
``lw_ready``        in   1      108.060
``lw_valid``        out  1      108.300
==================  ===  =====  ====================

The register port, with its clock and reset, is on the north edge, M5, from
x 21.804 to 47.004, between the input queue and the first bank, 77 pins at
a pitch of 0.288 or 0.336 um:

====================  ===  =====  ====================
Port                  Dir  Pins   x (um)
====================  ===  =====  ====================
``cfg_ack``           out  1      21.804
``cfg_addr[7:0]``     in   8      22.140 to 24.492
``cfg_clk``           in   1      24.828
``cfg_rdata[31:0]``   out  32     25.116 to 35.388
``cfg_req``           in   1      35.724
``cfg_rst_n``         in   1      36.060
``cfg_wdata[31:0]``   in   32     36.396 to 46.668
``cfg_we``            in   1      47.004
====================  ===  =====  ====================

The core clock and its reset are on the north edge, M5, in the gap between
the second and third bank pairs, straight above the middle of the logic:

=========  ===  =====  ==========
Port       Dir  Pins   x (um)
=========  ===  =====  ==========
``clk``    in   1      140.796
``rst_n``  in   1      141.804
=========  ===  =====  ==========

The scan ports are on the south edge, M5, outside the south bank row.
``scan_in[i]`` and ``scan_out[i]`` stand side by side, the chains in
ascending order from west to east within each group:

========================================  =======  =====  ===================
Port                                      Dir      Pins   x (um)
========================================  =======  =====  ===================
``scan_en``                               in       1      4.812
``scan_in[31:16]``, ``scan_out[31:16]``   in, out  32     6.108 to 46.524
``scan_in[15:0]``, ``scan_out[15:0]``     in, out  32     245.292 to 286.908
========================================  =======  =====  ===================

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. M1 and M2
carry the cell rails, M5 straps run north to south over the whole core and
join the macros' M4 supply bars, and M6 (east to west) and M7 (north to
south) form the top mesh. ``flow/pdn.tcl`` draws it, and record-13's final
DEF holds these widths and pitches:

======  ==========  ==========  ==========================================
Layer   Direction   Width (um)  Pitch of each net (um)
======  ==========  ==========  ==========================================
M1, M2  rails       0.018       one rail on each cell row boundary
M5      vertical    0.216       2.7
M6      horizontal  0.544       7.2 over the middle band (y 44.18 to
                                102.72), 3.6 over the bank rows
M7      vertical    0.544       7.2, halved to 3.6 west of the bank rows
                                (x below 49.4) and in the east strip (x
                                above 282.6)
======  ==========  ==========  ==========================================

The chip's supply lands on the M7 straps, which the abstract LEF gives as
the VDD and VSS pins. Each VSS strap runs 0.64 um west of its VDD strap,
with 0.096 um between them. In record-13 the 47 VDD straps are centred at
x = 4.8 + 3.6 k up to 48.0, then at x = 48.0 + 7.2 k up to 285.6, and the
last one at 289.2. The VDD straps run from y 4.528 to 141.872 and the VSS
straps from y 3.888 to 141.232. Over the middle band the M6 and M7 straps
of record-13 take 18.4% and 18.3% of those layers' tracks (168 of 914 and
525 of 2,871), against the specification's 20%, which leaves room for the
wide buses to cross.

Bump feed points
~~~~~~~~~~~~~~~~

The chip's bumps stand on a 50 um array, VDD at x = 12.5 + 50 i and VSS at x
= 37.5 + 50 i, both at y = 25 + 50 j. On this die that gives 18 VDD and 18
VSS bumps (i from 0 to 5, j from 0 to 2). Each bump lands on a 16 x 16 um
footprint centred on its point, and every M7 strap of its net that crosses
the footprint is fed there, on the footprint's centre line. These points are
the sources of the sign-off drop analysis. ``flow/bump_sources.tcl`` finds
them on the grid and ``signoff/bump_sources.toml`` holds them. Record-13's
run did not include the script, but the M7 straps under each footprint in
its final DEF are the ones that the committed file lists, and its sign-off
fed the grid at the file's 54 VDD and 45 VSS points. The script, run on
record-10's power grid for the flow's drop estimates, wrote the same points.

=====  ==============================  ===================  ===========
Net    Bump columns (x, um)            Straps under a bump  Feed points
                                       (record-13)          (record-13)
=====  ==============================  ===================  ===========
VDD    12.5                            5                    15
VDD    62.5, 112.5, 162.5              3                    27
VDD    212.5, 262.5                    2                    12
VSS    37.5                            5                    15
VSS    87.5, 137.5, 187.5, 237.5,      2                    30
       287.5
=====  ==============================  ===================  ===========

The block's drop holds for these feed points only. A bump array with
another pitch or offset, or a landing that does not join every strap under
its footprint, needs new sources (``make bump-sources``) and a new drop
analysis.

IR drop budget
~~~~~~~~~~~~~~

The specification allows a static drop of 3% of 0.7 V, 21 mV, on each rail,
and the drops of the levels add. The specification shares the whole 21 mV
out inside the block (14 mV in the M6 and M7 mesh, 4 mV in M5 and the vias,
3 mV in the rails), with 3 mW for each 256x64 macro and 5 mW for each
256x128 macro. The block's drop is measured from the feed points, so
whatever it leaves of the 21 mV is what the chip may lose between its supply
and the bump landings.

=========================================  ====  ================  =================
Analysis                                   Rail  Block             Left for the chip
=========================================  ====  ================  =================
sign-off, record-13 final database         VDD   13.26 mV (1.89%)  7.74 mV
sign-off, record-13 final database         VSS   15.29 mV (2.18%)  5.71 mV
flow estimate, record-10 placement         VDD   12.17 mV (1.74%)  8.83 mV
flow estimate, record-10 placement         VSS   13.84 mV (1.98%)  7.16 mV
flow estimate, record-10 global route      VDD   12.84 mV (1.83%)  8.16 mV
flow estimate, record-10 global route      VSS   15.34 mV (2.19%)  5.66 mV
flow estimate, record-10 detailed route    VDD   12.84 mV (1.83%)  8.16 mV
flow estimate, record-10 detailed route    VSS   15.34 mV (2.19%)  5.66 mV
=========================================  ====  ================  =================

The sign-off rows are the sign-off command's static drop at TT on
record-13's final database, with the block's power from the sustained
workload on the final netlist. The worst VDD point is at a clock buffer near
the east end of the middle band (x 285.2, y 67.2), and the worst VSS point
at the clock buffer of bank 4's macro near the north edge (x 165.6, y
144.7). The estimate rows are the flow's own analysis, ``flow/drop.tcl``, on
record-10's databases, which up to detailed routing are byte-equal to
record-13's. ``make drop`` runs it on the placed database, and ``make
drop-decap`` on the global route database and on the detailed route
database, which holds the 58,879 decap cells placed before routing. It
works at TT with placement parasitics estimated on each database, holds
``scan_en`` low and sets every register output to a 10% toggle rate. The decaps draw no current in a static
analysis, since the kit's Liberty files hold no decap cell, so the drop is
the same before and after them. Both analyses count the specification's 3
and 5 mW for each macro (63 mW in all). Sign-off adds it to the macros' own
Liberty power (54.6 mW in record-13), while the estimate counts it in place
of that power. Both feed the grid at the points above, 54 for VDD and 45 for
VSS.

=========================================  ==========
Power at TT, sign-off, final database      record-13
=========================================  ==========
block, sustained workload                  130.0 mW
macros, Liberty power and the 63 mW        117.6 mW
clock network                              4.3 mW
registers and other logic                  8.1 mW
=========================================  ==========

The final database of record-13 holds 58,269 decap cells (13,476.0 um2),
which add 218.2 pF between VDD and VSS. That figure takes the kit's
layout-extracted cell netlists, simulated at TT (0.7 V, AC at 1 MHz), and
the schematic netlists give 160.4 pF (``make decap-report``).

Clocks and resets
-----------------

=============  ========  ===========================================
Clock          Period    Relation
=============  ========  ===========================================
``clk``        1.0 ns    core clock
``cfg_clk``    10 ns     asynchronous to ``clk``, and never
                         shorter than five ``clk`` periods
=============  ========  ===========================================

In scan shift both clocks run at 10 ns. Each clock has one tree from its
pin. The register port's 80 registers are on ``cfg_clk`` and every other
register and all 19 macros are on ``clk``. The macros' clock pins hang on
the register tree, aimed 20 ps ahead of their registers.

The chip's tree balances the block's clock pins against the insertion delays
below. They come from the project's clock report (``flow/clock_report.tcl``)
on record-13's final database with its SPEF, over every register and macro
clock pin, clock gates aside. The report gives late arrivals, with the
constraints' 5% late derate.

=============  ======  ======  ==========  ==========  ==========  ==========
Clock          Corner  Pins    Min (ps)    Mean (ps)   Max (ps)    Skew (ps)
=============  ======  ======  ==========  ==========  ==========  ==========
``clk``        SS      7,185   363.3       398.4       422.1       58.8
``clk``        TT      7,185   269.2       295.1       315.4       46.2
``cfg_clk``    SS      80      161.5       163.2       165.0       3.5
``cfg_clk``    TT      80      116.5       117.5       118.6       2.2
=============  ======  ======  ==========  ==========  ==========  ==========

The skew of ``clk`` at SS is 1.2 ps under the specification's goal of 60 ps
(see Open items). The same report places the 572 registers on ``clk`` port
paths from 20.8 ps before to 0.5 ps after that mean at SS (13.9 ps before to
1.2 ps after at TT), and the 77 on ``cfg_clk`` port paths within 1.8 ps of
theirs. The largest clock pin slew at TT is 45.8 ps on ``clk`` and 10.5 ps
on ``cfg_clk``, against the specification's 60 ps. The sign-off
figures of the same database are:

==============================================  ==================  ==========
Figure (sign-off, final database)               record-13           Limit
==============================================  ==================  ==========
largest clock pin slew at TT                    45.77 ps            60 ps
port register farthest from the mean arrival    19.6 ps early, SS   50 ps
==============================================  ==================  ==========

The largest slew is at ``u_output_packer.g_pending[1].held_slot[44]_reg``.
The farthest of the 571 port registers that sign-off counts on ``clk`` is
``u_input_stage.vertex[40]_reg``, clocked at 348.8 ps against a mean of
368.4 ps at SS. At TT and FF the farthest is 12.7 and 12.4 ps from the mean.
The 76 on ``cfg_clk`` are within 2.4 ps of their mean at every corner.
The project's report counts one register more on each clock, the first
flop of each reset synchronizer (``u_core_reset_sync.stage1_reg`` and
``u_cfg_reset_sync.stage1_reg``), since it follows ``rst_n`` and
``cfg_rst_n`` like any other port, while sign-off leaves out registers that
a port reaches only under a ``set_max_delay``, as these two are.

The Liberty views give each clock pin a minimum and a maximum clock tree
path of their own, which a timer or tree builder at the chip can take as
the pin's insertion delay. They hold the early and late latency with the
block's derates (see On-chip variation). The two clocks are never balanced
against each other. Every crossing between them is bounded inside the block
by a ``set_max_delay`` of one core period without a hold check, so the chip
needs no timed path between them.

Resets
~~~~~~

Both resets are active low and are synchronized inside the block. Each one
takes effect, when asserted and when released, at a rising edge of its own
clock, so that clock must run while the reset is low. A reset must be held
low for at least four cycles of its clock. At power-on both are asserted
together, and the interface document fixes no order for their release.
After a core reset, software programs the registers and writes
``CTRL.START``, and ``vtx_tready`` rises once the bins have been cleared,
within about 300 cycles. The clear takes 256 ``clk`` cycles, all 16 banks
written in parallel, and the write's crossing into ``clk``, the working
copies and the marker record add a few more.

===============  ===============  ============================================
Reset            Clock            What it does alone
===============  ===============  ============================================
``rst_n``        ``clk``          Resets the whole core. Registers, counters
                                  and status return to their reset values,
                                  everything in flight is discarded and the
                                  bins stay uninitialized until the next
                                  ``START``. ``vtx_tready`` and ``lw_valid``
                                  are low from the fourth ``clk`` edge after
                                  ``rst_n`` falls. The register port keeps
                                  running, and a request that the core has
                                  not yet served waits and is served after
                                  the reset.
``cfg_rst_n``    ``cfg_clk``      Resets the register port only. ``cfg_ack``
                                  is low from the fourth ``cfg_clk`` edge,
                                  and ``cfg_rdata`` is 0 after it, until the
                                  next acknowledge. A request cut by the
                                  reset is abandoned, and its write may or
                                  may not have taken effect. Binning goes
                                  on.
===============  ===============  ============================================

After either reset software writes the registers again, because it cannot
tell at the port whether a request cut by the reset took effect. The Binner
interface document gives the exact edges.

Port budgets
------------

Each interface has a budget outside the block, set in the specification.
The block's constraints count it from the mean clock arrival at the block's
registers, not from the clock pin. An input delay of 450 ps says that the
data reaches the pin 450 ps after the clock edge reaches an average register
of the block, and an output delay of 450 ps leaves that much time from the
pin to a register clocked at that same average time. A budget therefore
holds at the chip only when the chip's registers on the far side of the
interface are clocked at the block's mean register arrival, and this is
what the chip's tree has to balance. The minimum delay is 0 on every port,
so the block captures correctly input data that changes as early as the
mean arrival, and its outputs change no earlier than that.

==================  =============  ==========  ===========  =====================
Interface           Clock          Input (ps)  Output (ps)  Ports
==================  =============  ==========  ===========  =====================
vertex stream       ``clk``        450         450          ``vtx_*``
list writes         ``clk``        500         500          ``lw_*``
register port       ``cfg_clk``    4,000       4,000        ``cfg_*`` but the
                                                            clock and reset
every port, shift   its own        4,000       4,000        all but the clocks,
                                                            resets and
                                                            ``scan_en``
==================  =============  ==========  ===========  =====================

The mean is taken over the registers' clock pins, macros and clock gates
aside, each pin's arrival counted midway between its early and late
arrival. The constraints take the register clock pin nearest that mean as
their reference, with its late arrival for maximum delays and its early
arrival for minimum delays. The hand-off SDC generator
(``flow/handoff_sdc.tcl``) finds that register on the routed database by its
own query. It takes the mean from ``mean_clock_arrival`` and picks, among
the rising-edge registers of each clock, the one whose midway arrival is
nearest it. It writes the mean and the reference arrivals to
``clock_arrival.txt`` in the views folder. In the views of record-13, in ps
from the clock pin:

=============  ======  ==========  ================  ================
Clock          Corner  Mean        Reference, early  Reference, late
=============  ======  ==========  ================  ================
``clk``        SS      368.4       338.1             398.8
``clk``        TT      273.7       251.8             295.6
``clk``        FF      222.1       205.1             239.0
``cfg_clk``    SS      149.4       135.5             163.4
``cfg_clk``    TT      108.2       98.7              117.6
``cfg_clk``    FF      86.1        79.0              93.4
=============  ======  ==========  ================  ================

At SS, for example, the reference of ``clk`` is
``g_bank[12].u_bank.request_prim[7]_reg``, and the vertex inputs' ``-max``
in the hand-off SDC is 450 + 398.8 = 848.8 ps from the ``clk`` pin. The
mean of the clock report above is higher, since it counts late arrivals
only.

The flow chooses the shift-mode reference as in the functional mode, from
all registers, as sign-off does. In record-13's ``clock_arrival.txt`` the
shift rows are the same as the functional rows above, with the same
reference pin for each clock and corner, so the table serves both modes.
Each of these pins is the one that sign-off's timing took as its reference
for that mode and corner. Record-13's check of the hand-off SDC (``make
view-sdc``) found its worst setup and hold slacks, over the whole block and
on the input and output paths, within 0.05 ps of the project's constraints
in both modes at every corner.

The sign-off command holds every register on a port path within 5% of its
clock's period of the mean at every corner. That is 50 ps for ``clk`` in the
functional mode, and 500 ps for ``cfg_clk`` and for both clocks in the shift
mode, where they run at 10 ns. The register farthest from the mean in
record-13 is given with the clock figures above.

Modes and constraints
---------------------

The block has two modes. In ``func`` both clocks run at their own periods
and ``scan_en`` and the scan inputs are held at 0. In ``shift``, ``scan_en``
is 1, both clocks run at 10 ns and every port has 4 ns in and out of its
own clock. Both modes use 30 ps of setup and 10 ps of hold uncertainty and
5% on-chip variation, and the SRAMs take a 10% derate. There is no capture
mode of its own. A capture cycle runs with ``scan_en`` at 0 and is timed as
the functional mode.

The project's constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``, which both read ``constraints/common.sdc``. They
set the port budgets with ``at_mean_arrival``, a procedure that the sign-off
command installs (``/opt/signoff/sdc.tcl``) and that finds the reference
register in the database loaded in the session. They serve the block's own
flow and sign-off, where that command is installed, and are not meant for
the chip.

The hand-off SDC stands alone. ``flow/handoff_sdc.tcl`` writes one file for
each mode and corner, ``binner_func_SS.sdc`` to ``binner_shift_FF.sdc``.
Each keeps the clocks, uncertainty, case analysis, derates, drivers, loads
and crossing bounds of the project's constraints, propagates the clocks, and
gives every port delay as a plain number counted from its clock port. An
input's ``-max`` is its budget plus the reference register's late arrival,
an output's ``-max`` is its budget minus that arrival, and the ``-min``
delays are counted from the early arrival likewise. A file is read with the
block's netlist and SPEF in a session of one corner, for a timing run of the
block on its own or to check a chip-level budget against the block's.

Scan
----

Scan is full scan with muxed scan flops, stitched after placement. Each
chain holds the flops of one clock. Within each chain the flops follow the
clock tree's leaves, since the flow reorders the chains after the tree, and
a chip-level ATPG flow reads that order from the block's netlist. The order
belongs to this layout and changes with any new placement or tree.
Record-13's final database has 32 chains of 80 to 232 flops, as ``make
scan-sim`` traced them:

========================  ===========  ======  =============  ===============
Chains                    Clock        Count   Flops a chain  Data out
========================  ===========  ======  =============  ===============
0, 10, 19, 27, 30         ``clk``      5       232            unchanged
the other 26 of 0 to 30   ``clk``      26      231            inverted
31                        ``cfg_clk``  1       80             unchanged
========================  ===========  ======  =============  ===============

That is 7,246 flops. The longest chain has 232, which sets the shift length,
against the specification's limit of 400. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` is 1 while shifting, and it
also holds every clock gate open through the gate's test enable. Shifting
runs at 100 MHz on both clocks, with 4 ns in and out at the scan ports,
counted like the functional budgets from the mean register arrival of the
chain's clock.

The kit's scan flops have only an inverted output, so a chain inverts once
for each flop and each inverter on its path. ``make scan-sim``
(``checks/scan_netlist.tcl`` and ``checks/scan_sim.tcl``) traces every
chain in a database, writes each chain's clock, length and inversion to
``build/checks/scan/chains.txt``, and shifts every chain in simulation.
The last column of the chain table above is that inversion. In record-13
the checks ran on the final database, with the ECO's hold buffers on the
scan inputs in place.

======================================  =============================================
Check                                   Record-13, final database
======================================  =============================================
chain structure                         PASS, 32 chains, 7,246 flops, longest 232
shift simulation of every chain         PASS, 32 chains without a mismatch
======================================  =============================================

SRAMs
-----

The 19 macros are the kit's abstract fakeram macros. Each has a LEF with
every signal pin on M4 along one long edge and M1 to M4 blocked, a Liberty
view at the typical corner only, and no layout. In the GDS each macro is an
empty cell named as its LEF. The kit's behavioural model ORs the new data
into the old word and reads X while ``ce_in`` is low, so the project's
simulations and the sign-off command use plain-write models
(``tb/models``).

==================  =====  ================  ===================================
Macro               Count  Size (um)         Role
==================  =====  ================  ===================================
fakeram_256x64      16     16.72 x 42        bin state, one a bank
fakeram_256x128     3      16.72 x 84        input queue, output queue A and B
==================  =====  ================  ===================================

The typical view is used at SS and FF too, with a 10% derate, so every
figure that rests on the macros is an estimate. That covers the slack of
every path into or out of a macro, such as the bank's read, forward and
increment into the pending-write register, which the specification takes as
the tightest path. It also covers the clock skew, which counts the macros'
clock pins, and the power and IR drop, whose macro power is the
specification's and not the model's. The worst setup path of record-13 at
SS (+30.0 ps, from the coverage walker's ``credit_count[7]_reg`` to the
enable of the bank crossbar's broadcast clock gate) touches no macro.

Production memories replace the fakeram macros inside the wrappers
``rtl/sram_256x64.sv`` and ``rtl/sram_256x128.sv``, the only modules that
instantiate them. Each memory needs a LEF, Liberty at SS, TT and FF, a
layout and a simulation model. The flow then needs their names and sizes in
``flow/settings.tcl`` (``macro_masters``, ``macro_width``, ``bank_height``,
``queue_height``), their files in place of the kit's in ``flow/tech.tcl``,
their layouts merged by ``flow/gds.py`` in place of the empty cells, and
their models under ``[[macro]]`` in ``signoff/binner.toml``. The 10% derate
in ``constraints/common.sdc`` goes once real corners exist, and the macro
power in the limits follows the memories' data with the specification. The
block is then rebuilt from the floorplan and signed off again. A memory of
another size moves the rows, and one that does not fit the frozen outline
changes the die and the pins.

Using the Liberty views
-----------------------

The Liberty views model the block at its pins in the functional mode, two
files a corner. ``binner_CORNER.lib`` holds the late clock-to-output delays
and serves setup, and ``binner_CORNER_early.lib`` holds the early ones and
serves hold. Both hold the same setup and hold arcs at the inputs. A timer
reads the first with ``read_liberty -max`` and the second with
``read_liberty -min``. OpenSTA's timing model generator gives each output
one clock-to-output delay, the late one, so the early view is made from it
in the same session. Read through the late view alone, hold at the block's
outputs would show up to 241.2 ps too much slack at SS (record-8). Both
views are written without the drivers that the constraints put on the
inputs (BUFx4f_ASAP7_75t_R), because the generator would otherwise count
that driver into every arc from an input, the clock pins' arcs included. At
the top level the user adds what the views leave out:

* The chip's own driver and wire at each input, and its load at each
  output. The block was closed with BUFx4f_ASAP7_75t_R on every input and
  4 fF on every output.
* The chip's clock, propagated to ``clk`` and ``cfg_clk``. The arcs begin
  at the block's clock pins and leave out whatever drives them.
* The scan ports, timed with the hand-off SDC of the shift mode on the
  block's netlist and SPEF. The functional views give ``scan_en`` and the
  scan inputs no arcs.

Each corner's views were written in a session with that corner alone,
since with several corners loaded the generator gives every view the slow
corner's clock-to-output. In a timing run with several corners, each
corner's pair is read with ``read_liberty -corner``. Paths between
registers inside the block are not in the views. The block's sign-off
covers them.

On-chip variation
~~~~~~~~~~~~~~~~~

The views carry the block's own 5% on-chip variation in full, with the 10%
on the SRAMs. The chip therefore times the block's instance without
derates of its own, while its derates stay on everything else. After the
chip's own ``set_timing_derate`` commands, the instance's cell derate is
set back to 1 (``u_binner`` stands for the chip's instance name):

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_cells u_binner]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_binner]

OpenSTA takes an instance's derate ahead of the global one, as the view
check below shows at every corner. A chip that
also derates timing checks (``-cell_check``) sets that to 1 on the instance
as well. Left with the chip's derates, the clock-to-output arcs would carry
the variation twice. In record-13 that took up to 38.4 ps of slack at SS
from the output paths (28.4 ps at TT, 22.6 ps at FF). The setup and hold
arcs at the inputs are timing checks and take no cell derate.

The generator sets the derates aside, so its model is nominal.
``flow/views.tcl`` keeps it as ``build/flow/reports/views/binner_CORNER_nominal.lib``,
which is not a hand-off view, and times the block in the same session
with the constraints' derates and without them. The input delays count
from the clock port for this, as in the hand-off SDC, since the reference
register's own derated arrival belongs to the chip's side of the budget.
Each table of the nominal model is then shifted by what the derates change:

==========================  ==================================================
Arc                         Shift
==========================  ==================================================
input setup and hold        the slack that the derates take from the input's
                            paths, for each edge of the input
late clock-to-output        derated late arrival less the nominal late
                            arrival, for each edge of the output and each
                            load of its table
early clock-to-output       derated early arrival less the nominal late
                            arrival, for each edge of the output and each
                            load of its table
clock tree paths            derated early and late latency of the clock over
                            its registers less the nominal ones
==========================  ==================================================

Every arc of the model is shifted, and ``flow/views.tcl`` stops with an
error on an arc that it cannot measure or place. The figures for each port
are written to ``build/flow/reports/views/variation_CORNER.txt``. The
largest in record-13 are below (ps). The clock tree paths are those of
``clk``, whose maximum, for example, grew by 19.2 ps at SS for a rising
edge.

======  ===========  ==========  ===============  ===============  ==================
Corner  Input setup  Input hold  Clock-to-output  Clock-to-output  ``clk`` tree path
                                 late             early            min, max
======  ===========  ==========  ===============  ===============  ==================
SS      +24.1        +25.0       +38.2            -32.2            -16.5, +20.7
TT      +17.7        +18.1       +27.6            -24.1            -12.3, +15.2
FF      +14.2        +14.5       +22.2            -19.9            -9.9, +12.5
======  ===========  ==========  ===============  ===============  ==================

The clock-to-output tables run over the total load on the output pin, from
1.44 to 92.16 fF on every output of the block. The derates scale the output
stage's delay, which grows with the load, so each column gets the difference
measured with the port loaded to that column less the pin's own capacitance
(0.3 fF on ``lw_valid``, for example), which the chip's timer adds to its
load. At 92.16 fF the derates add up to 48.6 ps to the late clock-to-output
at SS, 34.6 ps at TT and 27.0 ps at FF, and take up to 43.2, 30.7 and 24.5
ps from the early one (run views-4), against the figures at 4 fF above. The
transition tables stay nominal, since the derates change delays and not
slews. The slew at ``lw_valid`` with 92 fF at SS is the same with and
without them.

Record-13's views, those of release 1.0.4, were shifted by one constant
over each table, measured at the block's own 4 fF. At the largest load they
leave out the derate on the output stage's extra delay, up to 10.8 ps at SS
(run views-4). A chip that loads those views' outputs well above 4 fF needs
a buffer of its own or margin for that part.

The view check (``make view-liberty``) reads the views in this way and
compares them with the flat routed block under the hand-off SDC with its
derates, on sampled ports of every interface, at the SDC's 4 fF and again
with every sampled output at its largest load, 91.86 to 92.00 fF. In
record-13, setup and hold at the inputs and at the outputs agreed within
0.34 ps at 4 fF at every corner. Record-11's views were written before the
views carried the variation, and against the derated block they read up to
24.1 ps too much slack at SS (``vtx_tlast`` setup), 18.1 ps at TT and 14.3
ps at FF, and up to 12.3 ps on the register port.

======  ======================================  ================================
Corner  Record-11 views, worst difference (ps)  Record-13, worst difference (ps)
======  ======================================  ================================
SS      +24.1 (``vtx_tlast`` setup)             +0.34 (``cfg_rdata[0]`` setup)
TT      +18.1 (``vtx_tlast`` hold)              +0.34 (``lw_valid`` setup)
FF      +14.3 (``vtx_tlast`` hold)              +0.34 (``lw_valid`` setup)
======  ======================================  ================================

At the largest load, views with one shift a table, as record-13 wrote
them, read up to 10.8 ps too much setup slack at SS, 7.0 ps at TT and
4.9 ps at FF. The views of run views-4 agree within 0.8 ps there and within
0.34 ps at 4 fF, as record-13's did. The difference left at the largest
load is the nominal model's own, and in each worst case the view reads less
slack than the flat block.

======  ======================================  ================================
Corner  One shift a table, largest load (ps)    Views-4, largest load (ps)
======  ======================================  ================================
SS      +10.78 (``cfg_ack`` setup)              -0.79 (``lw_data[255]`` setup)
TT      +7.00 (``cfg_ack`` setup)               -0.52 (``lw_valid`` setup)
FF      +4.89 (``cfg_ack`` setup)               -0.37 (``lw_data[255]`` setup)
======  ======================================  ================================

Views
-----

``make views`` runs the flow from the technology set-up to the GDS and
writes the hand-off views into ``build/flow/views``. Record-13's views folder
holds these files:

==============================  ===============================================
File                            Contents
==============================  ===============================================
``binner.gds``                  layout, the fakeram macros as empty cells
``binner.lef``                  abstract LEF, M1 to M7 blocked over the die,
                                the M7 straps as supply pins
``binner_SS.lib``,              Liberty timing models of the functional mode,
``binner_TT.lib``,              late clock-to-output, for ``read_liberty -max``
``binner_FF.lib``
``binner_SS_early.lib``,        the same with the early clock-to-output, for
``binner_TT_early.lib``,        ``read_liberty -min``
``binner_FF_early.lib``
``binner.v``                    netlist, without fill, decap and tap cells
``binner.spef``                 extracted parasitics
``binner_MODE_CORNER.sdc``      hand-off SDC, ``func`` and ``shift`` at SS,
                                TT and FF
``clock_arrival.txt``           mean and reference clock arrivals of each
                                mode and corner
``tech.lef``                    the kit's technology LEF without M8, M9 and
                                their vias
``rc.tcl``, ``tracks.tcl``      wire resistance and capacitance, and routing
                                tracks, of M1 to M7
==============================  ===============================================

Record-13's Liberty views carry the block's variation (see On-chip
variation). Those of release 1.0.3 and earlier hold nominal arcs.

The seven-metal set-up is built from the installed kit by
``flow/tech.tcl``, which the views' ``tech.lef``, ``rc.tcl`` and
``tracks.tcl`` come from. To rebuild the views from a clean checkout,
install the tools that the README lists, point ``FLOW_HOME`` at
OpenROAD-flow-scripts (its asap7 platform is read at build time and nothing
of it is copied into the repository), and run ``make views``. ``make
signoff`` builds the same views and then runs the sign-off.

The times of record-13's steps, on eight threads, are below. Record-13 and
record-12 ran side by side, with CI for part of the time, on a machine of
15 cores, so each step took longer than in a run alone. The ECO stage of
run eco-3, on the same routed database at eight threads alone, took
2,844 s. The flow's stages are timed in ``build/flow/logs/runtimes.txt``.
That file does not time the GDS and the views, so their time is read from
the times at which their log files were written, and the whole run from
the dates in the run log.

=====================================================  =========  ==========
Build step                                             Run        Time
=====================================================  =========  ==========
synthesis to detailed route                            record-13  2,812 s
timing ECO, two passes at SS and FF                    record-13  3,042 s
final database and final timing summary                record-13  189 s
GDS and views                                          record-13  about 400 s
whole ``make signoff`` (flow, views, testbench, clock  record-13  7,539 s
and decap reports, ``signoff run``, ``make checks``)
=====================================================  =========  ==========

Detailed routing (1,958 s in record-13) and the ECO take most of the flow's
time. The ECO runs one session for each mode and corner, SS ahead of FF,
in two passes, and routes each edit in a session of its own. In record-13
the functional session at FF started from -7.8 ps of hold and added 565 of
the ECO's 604 cells. The router stopped once on DRT-1231, in the first
functional session at SS, at the scan enable pin of
``g_bank[7].u_bank.header_field[8]_reg``, and the flow's retry from the
saved ECO database routed it clean. The second passes at FF added three
buffers for pins that the first passes left at +6.8 ps, and those at SS
had nothing to fix.

The final timing summary (``flow/final_timing.tcl``) times both modes at
SS, TT and FF, one corner a session, and writes the worst paths of each to
``build/flow/reports/final/worst_MODE_CORNER.txt``. In record-13 its worst
setup and hold slacks agree with sign-off's within 0.1 ps.

Open items
----------

Record-13 is signed off. The pending list, ``signoff/pending``, is empty,
so any miss fails a sign-off run.

=================================================  ==========================
Run record-13                                      Result
=================================================  ==========================
``signoff run`` verdict                            SIGNOFF PASS, 29 checks
                                                   pass, 5 have nothing to
                                                   judge
own scripts (``make checks``)                      every one passes
``make views``                                     passes
``signoff run signoff/binner.toml --release``      SIGNOFF PASS
=================================================  ==========================

The five checks without anything to judge are frozen, antenna, rebuilt,
levels and faults. The own scripts are the scan structure and shift
simulation, the four-state reset run, the targets, and the checks of the
LEF, Liberty and SDC views.

The following stay open or unmeasured in record-13:

* The skew of ``clk`` at SS is 58.8 ps against the specification's goal
  of 60 ps. The flow repeats exactly from run to run, but the 1.2 ps left
  can move with any change of the flow or the design.
* The smallest timing margins of the block are the hold at FF, +7.0 ps in
  both modes, from ``g_bank[3].u_bank.request_stipple[1]_reg`` into
  ``g_bank[3].u_bank.pending_data[53]_reg/D``, and the shift-mode hold at
  SS, +7.8 ps, from ``scan_in[9]`` into
  ``g_bank[6].u_bank.request_word[1]_reg/SI``. At the pins the smallest
  functional hold margin at FF is +10.2 ps on the inputs (record-13's SDC
  check of the views). These come on top of the specification's 10 ps of
  hold uncertainty. The ECO's 7 ps margin covers the 4 to 6 ps that a
  chip-level flat timing run can take (see Timing margins in the Binner
  specification), but the chip's own run has to show that they hold
  there.
* Dynamic drop was not measured. The leakage of the decap cells is not
  counted in the power, since the kit's Liberty files hold no decap cell.
  The sign-off power also leaves out glitch power, as its activity comes
  from a simulation without cell delays.
* Every figure that rests on the fakeram macros is an estimate, since
  their Liberty view is typical only (see SRAMs). None of the hold paths
  above touches a macro.
* Record-13's Liberty views carry the block's variation as a constant
  shift over each table, exact at the block's 4 fF output load. At the
  largest load they read up to 10.8 ps too much setup slack at SS. The
  views that ``flow/views.tcl`` writes since run views-4 carry the derate
  at every load and agree within 0.8 ps there (see On-chip variation).
* ``optimize_mirroring`` gave a different result from run to run at the
  end of the clock tree stage's session, and repeats on a database just
  read, where the flow now runs it. The cause inside the tool was not
  found.
* The bin word check of the testbench looks into the bank macro models and
  runs in Verilator builds only. The own checks that run the models in
  Icarus do not make it.
* The flow's stages before the ECO (clock tree, shift hold, global route)
  still time both corners in one session, so their figures can differ from
  sign-off's by a few ps on the port paths. They are estimates that the
  ECO corrects.
* The ECO's routing sessions take about seven minutes each however small
  the edit, and the stage took 2,844 s at eight threads in run eco-3,
  against 1,573 s in record-11 with the 5 ps margin.
