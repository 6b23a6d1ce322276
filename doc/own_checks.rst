Own sign-off checks
===================

The sign-off command does not trace scan chains, does not run a four-state
simulation, does not measure every target of the specification and does not
judge the hand-off views. Seven make targets cover the rest. Each prints one
PASS or FAIL line with its figure and exits non-zero on a miss. A missing
database, log or tool, an unparsed line, a crash or a time-out is a failure,
never a pass. The checks read the flow's databases, the views and the
testbench logs as they stand and never start the flow or the testbench
themselves.

=======================  =========================================================
Command                  Inputs
=======================  =========================================================
``make scan-sim``        ``CHECK_ODB``, by default the placed database
``make four-state``      the RTL in the order of ``design.json``
``make targets``         ``CHECK_ODB``, the limits file and the logs of
                         ``make bench-local``
``make outline``         ``OUTLINE_ODB``, the placed database
``make view-lef``        the views in ``VIEW_DIR`` and the final DEF
``make view-liberty``    the views and the final database with its SPEF
``make view-sdc``        the views and the final database with its SPEF
=======================  =========================================================

Outputs go to ``build/checks/``. ``make checks`` runs all of them but
``make outline``.

Scan shift simulation
---------------------

The stitched netlist is written from ``CHECK_ODB`` by OpenROAD. We trace
every chain in the same database from ``scan_in[i]`` through buffers,
inverters and the scan flops to its port, and find each flop's clock by
tracing its clock pin back through clock gates and buffers to ``clk`` or
``cfg_clk``. The trace fails when a chain does not end on its own
``scan_out[i]``, holds flops of two clocks or more flops than the
specification's chain limit, ends on a synchronizer's first stage (an
instance named ``*stage1*``), forks or stops, or when a flop is on no chain.

Icarus then shifts the netlist with ``scan_en`` high and both clocks at the
shift period, with the kit's cell models and the plain-write SRAM models of
the testbench. Both resets are left inactive, since every flop takes its
scan input while shifting. Each chain gets a flush with zeros, a walking
one, a 0011 pattern and a walking zero, each shifted by the chain's index so
that two crossed chains do not look alike. Every output bit after the first
``length`` cycles is compared with the input delayed by the traced length
and inverted by the traced parity. The kit's SDFH flops have only QN, so a
chain inverts once per flop and once per inverter on its path.

The kit's models are RVT only. The run-time copy of the netlist therefore
names the RVT twin of every LVT and SLVT cell, and each scan flop is wrapped
in ``checks/scan_flops.v`` with 100 ps from clock to QN. Without it a flop
behind a clock gate or a clock buffer can take the new value of the flop
before it in the zero-delay simulation.

Not checked: shift timing (the sign-off command's timing check covers the
shift mode), capture, lockup latches (a chain through a latch fails the
trace) and stuck-at coverage.

Four-state simulation
---------------------

A short bench of its own (``checks/four_state_tb.sv``) runs the RTL in
Icarus with the plain-write SRAM models and the kit's model of the clock
gate cell. Every variable starts unknown, and the data inputs stay unknown
whenever the interface lets them. Both resets are asserted with the clocks
running and released after eight ``cfg_clk`` cycles. The bench then writes
the list and header bases, writes ``CTRL.START``, polls ``STATUS.READY``,
sends two points and a three-vertex line strip and a frame end, and waits
for the 4,096 header words with ``lw_ready`` low one cycle in eleven.

From the fourth rising edge of each clock after its reset falls, as the
Binner interface allows, ``vtx_tready``, ``lw_valid``, ``lw_keep`` and
``cfg_ack`` must never be unknown, ``lw_data`` must be known in every valid
slot and ``cfg_rdata`` while ``cfg_ack`` is high. ``ID``, ``FRAME_COUNT``
and ``ENTRY_COUNT`` are read back, and a failed RTL assertion fails the run.

Icarus makes an ``always_comb`` process that reads part of a vector or a
packed structure sensitive to the whole of it. The results are the same, and
the runner lists these notes without judging them.

Not checked: the list entries against the reference model (the testbench
does that), resets in mid-traffic, and unknown values on the inputs that the
interface requires to be driven.

Targets
-------

``make targets`` judges the placed or routed database in ``CHECK_ODB``.

=================  ========================================================
Item               Rule
=================  ========================================================
utilization        cells, taps and macros over the core, reported only until
                   RTL freeze (``RTL_FROZEN=1``), then within one point of
                   the specification's figure on a database without a
                   clock tree, and reported only after the tree
slvt_share         instances of ``*_SL`` masters over all standard cells
                   (taps and fillers aside), within the specification's
                   share
scan_chains        the chain trace above
outline            die width equal to twice the die height within one
                   placement site (0.054 um)
port_clocks        clock arrival at the registers that the vertex, list
                   and register ports reach in one stage, reported per
                   interface with the parasitics below. It fails with "no
                   clock tree yet" on a database without one
clock_skew         spread of the ``clk`` arrival over every register and
                   macro clock pin, clock gates aside, at SS with the
                   parasitics below, at most 60 ps (the clock tree's goal in the
                   specification). It fails with "no clock tree yet" on a
                   database without one
latency_cycles     ``FIGURE latency_cycles`` of the latency run, against
                   the goal in the limits file
groups_per_kcycle  ``FIGURE groups_per_kcycle`` of the workload run,
                   against the goal in the limits file
=================  ========================================================

A bench log must end in ``BENCH PASS``, hold the figure exactly once and be
newer than the RTL, the testbench and its cases. The skew at the port
registers is judged by the sign-off command's timing check, so it is only
reported here.

Given ``CHECK_SPEF`` (``make signoff`` passes the final SPEF), the clock
figures are read with those extracted parasitics, and an unreadable file
fails. Without it they are estimated at placement with clock wires on M5,
as the tree builder does.

Outline
-------

``make outline`` adds up the cells, taps and macros of the placed design
after scan, the way the floorplan check counts utilization. Taps follow the
rows, so they are taken at their present share of the core. The core height
is solved for the specification's utilization with a die of exactly twice
its height, given the present core margins, and snapped to the row height
(0.27 um). The core width follows and lands on the site grid. The result
must be 2:1 within one site and within half a point of the target. It is
written as ``build/checks/outline/outline.tcl`` (``core_width``,
``core_height``, ``core_margin``) and as a row for the README's table of
targets. The script does not change the flow's settings, and it does not
check that the macro floorplan fits the new core.

Abstract LEF
------------

``make view-lef`` reads the technology LEF, the kit's cell and SRAM LEFs,
the abstract LEF of the views and the final DEF into one OpenROAD session.
The view's macro must have the die's size, with its origin at the die's
lower-left corner, and the DEF's signal pins with the same directions.
Every pin's shapes, taken in the die's frame, must equal the DEF's on the
same layers and the same die edge. Each supply pin must hold exactly its
net's M7 straps in the DEF and no shape on a lower layer, since the chip's
grid lands on M7, and every routing layer from M1 to M7 must carry an
obstruction.

Liberty views
-------------

``make view-liberty`` runs two sessions at each of SS, TT and FF. The first
times the final database with its SPEF under the stand-alone SDC of the
functional mode at that corner, set up as the sign-off command sets it up:
propagated clocks, on-chip variation, and recovery, removal and clock
gating checks. The second reads the two Liberty views of the same corner
into OpenSTA, the late one with ``-max`` and the early one with ``-min``, as
the only cell of a wrapper with the block's ports and times it under the
same SDC. Commands that name only inner pins or cells (the
crossings' exceptions) are left out there, since the wrapper has none.

Both sessions leave out the SDC's driving cells and give every input, the
clock pins included, the slew that its driver gives on the routed design, as
``flow/handoff_sdc.tcl`` measured it and as the views were written. The
comparison thus covers the block from its pins inward, and the chip's own
driver at each input lies outside it, to be added at the top as the
integration notes say.

==========  =========================================  ====================================
Interface   Sampled inputs                             Sampled outputs
==========  =========================================  ====================================
vertex      ``vtx_tvalid``, ``vtx_tlast``,             ``vtx_tready``
            ``vtx_tdata[0]``, ``vtx_tdata[42]``
list        ``lw_ready``                               ``lw_valid``, ``lw_data[0]``,
                                                       ``lw_data[255]``, ``lw_keep[3]``
register    ``cfg_req``, ``cfg_we``, ``cfg_addr[0]``,  ``cfg_ack``, ``cfg_rdata[0]``,
            ``cfg_wdata[31]``                          ``cfg_rdata[31]``
==========  =========================================  ====================================

For each interface, the setup and hold slack of the paths from the sampled
inputs and to the sampled outputs must agree within 5 ps at the SDC's 4 fF
load. The sampled outputs are then timed once more, each with its largest
load, and must agree within 5 ps there as well. The largest load is the last
column of the output's clock-to-output table in the late view (the driver's
capacitance limit in the kit, 92.16 fF on every sampled output) less the
pin's own capacitance, which the timer adds to it. The flat session finds
these loads and writes them for the view session, so both time the same
loads. The flat design is timed with the SDC's derates. The views carry the
block's variation, so they are read as the integration notes tell the chip
to read them: the SDC's derates stay on, and the cell derate of the views'
instance is set to 1, early and late. The difference with the SDC's derates
on the instance too, which counts the variation twice, is reported at every
corner and not judged.

Hand-off SDC
------------

``make view-sdc`` runs two OpenROAD sessions for each mode at SS, TT and FF.
The first times the final database with its SPEF under the project's
constraints, read as the flow reads them. The second reads the netlist,
SPEF and SDC of the views with the kit's LEF and Liberty and no script of
the project. It fails when the SDC holds a ``source`` command, names an
object that does not exist or leaves an endpoint unconstrained (in the
functional mode the scan ports aside, as in the flow's own check). It also
fails when the worst setup or hold slack of the whole design, of the paths
from the data inputs or of the paths to the outputs differs from the first
session's by more than 2 ps.

Self-test
---------

``make checks-selftest`` shows each check failing on a bad input made at
test time:

======================================  ====================================
Bad input                               Expected failure
======================================  ====================================
two chains trading scan inputs          chain mixes clocks
across the clocks
a synchronizer's first stage moved      chain ends on a synchronizer's
to its chain's end                      first stage
a chain limit of 200                    chain holds more than 200 flops
``scan_in[3]`` and ``scan_in[4]``       shift mismatches on chains 3 and 4
crossed in the simulated netlist
the packer's ``head`` register          ``lw_valid`` unknown
without its reset
30% SLVT, a square die, crossed         a FAIL line for every target item
chains, a 70% utilization target,
bench figures of 21 and 850
a ``CHECK_SPEF`` that does not exist    targets cannot read the parasitics
the final SPEF with ten times the wire  clock skew over 60 ps (77.5 ps on
resistance on the clock net of the      record-9's build folder), and no
latest clock pin in the final clock     other item failing
report, bench figures that meet their
goals
the database before scan                outline refuses a netlist before
                                        scan
a copy of the committed feed points     the copy differs from the
with one VDD point moved by 0.1 um      floorplan's feed points
``vtx_tvalid`` mirrored onto the east   a pin on another side
edge of the abstract LEF
the FF Liberty view in place of the     interfaces differ by more than
SS one                                  5 ps
the late SS view read with ``-min``     output hold differs by more than
as well, in place of the early one      5 ps
the nominal SS model of                 interfaces differ by more than
``write_timing_model`` in place of the  5 ps
late view, without the variation
both SS views with one shift over each  interfaces differ by more than
clock-to-output table, the difference   5 ps at the largest load and
at 4 fF, as the views were written      none at 4 fF
before run views-4
the SS hand-off SDC with every minimum  hold slack differs from the
input delay at 0, leaving out the       project's constraints
clock arrival
======================================  ====================================

Floorplan check
---------------

``make flow-ci`` holds the placed database and the flow's settings to the
floorplan and scan targets with ``tests/floorplan_check/check.tcl``. The
utilization is counted as ``make targets`` counts it (cells, taps and macros
over the core) and must lie within one point of the specification's 53%.
The flow's settings still carry a tolerance of 6 points, which the check
does not read, because a band that wide would pass a core 10% smaller or 13%
larger than the frozen outline. The check also holds the core to 2:1 within
2%, every macro to its place within 0.25 um and its orientation, the
channels between macros to within 0.2 um, every standard cell outside the
macro halos and every port to its edge and span. Every flop must be on a
chain of one clock, within the specification's chain limit and not ending on
a synchronizer's first stage. No routing layer, routing range or supply
shape may lie above M7.

After the check has passed on the placed design, ``make flow-ci`` runs it
on bad inputs made at test time, and the rule fails unless every one of
them fails with its reason:

======================================  ====================================
Bad input                               Expected failure
======================================  ====================================
settings with signal routing up to M8   routing range above M7
bank 5 turned to MY                     bank5 is MY, not R0
``vtx_tdata[0]`` moved to the east      a pin on the east edge
edge
the placed design with 2 points of the  utilization not within one point of
core added in decap cells               53%
the placed design with 2 points of the  utilization not within one point of
core taken out of the logic cells       53%
======================================  ====================================

The same rule then shows the flow's own stop checks failing on a constraint
that names a missing port, an unconstrained ``lw_ready``, two overlapping
bank macros and a cell whose VDD pin is off its net, and the technology
set-up's layer check failing on an M8 layer in the technology LEF.

Bump feed points
----------------

The sign-off configuration includes ``signoff/bump_sources.toml``, which
flow/bump_sources.tcl generates from the power grid of the floorplan.
``make bump-sources`` copies the generated file into ``signoff/``, and
``make bump-sources-check``, part of ``make flow-ci``, fails when the
committed copy differs from what the script gives for the committed
floorplan. The self-test generates the feed points from the floorplan
database in its own folder, finds them equal to the committed copy, and
then sees the rule's comparison fail on a copy with one feed point moved by
0.1 um. It repeats the rule's command, since the rule names
``signoff/bump_sources.toml`` and the build folder's copy itself.

The 1.1 GHz grade
-----------------

``make fast-checks`` runs every check above on the grade's final database,
views and SPEF under build/fast/flow, from a folder of links in which the
checks' ``flow/common.tcl`` is the grade's, so that they read the SLVT
Liberty and the grade's constraints. The targets read the grade's limits
file and the logs of ``make fast-bench-local``. Two checks differ:

* The floorplan check runs with ``UTILIZATION_REPORT=1``. The grade keeps
  the released outline, so its utilization is reported, and the core's and
  die's size and the core margin must instead equal the settings' outline
  exactly. The self-test's wider outline, still 2:1, fails there.
* ``make fast-clear-check`` is the directed test of the counter clears
  described in the verification document. It runs at 909 ps and 1.0 ns and
  fails unless a copy of the register file with release 1.0.4's clear also
  fails.

The clock report runs on the grade's final database first
(``make fast-clock-report``), as for release 1.0.4.
