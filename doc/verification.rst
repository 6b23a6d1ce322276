Verification
============

The binner is verified at its ports by one self-checking testbench,
``binner_tb``, against a reference model. Both were written from the Binner
interface document alone, apart from the RTL. The model computes every list
write, header word, register value and group count of a case, and a
generator turns its results into case files that the testbench plays and
checks cycle by cycle. Sign-off builds the testbench with Verilator and runs
it once for each of the twelve runs below, on the RTL and on the netlists.
CI also runs all twelve on the RTL from random power-on states
(``make bench-random``).

Reference model
---------------

The model (``model/binner_model.py``, Python standard library only) follows
the interface document step by step. It assembles points and strips, numbers
primitives from the frame's ``PRIM_BASE`` up to the overflow index
``0x1FFFF``, builds each point's square and each segment's box and band,
clips the tile box to the screen and walks it in 2x2 groups. Every covered
tile is merged, dropped or appended in append order, and each frame end
gives a header dump with the frame's own ``HEADER_BASE`` and a fresh copy of
the five frame-scoped registers. Registers follow the register table,
including clamps, W1C bits and counters.

The model has no clock. It also counts walker cycles as the interface
document's Performance section states them (one cycle a group, one for an empty box, and one idle
cycle when a segment's first group needs a bank that the previous group
issued), and the testbench uses that count only to bound throughput.

The coverage rule is checked on its own by ``model/coverage_check.py``. It
draws random points, thin and wide segments, many of them placed within a
few subpixels of tile edges, and compares the tiles that the edge-function
rule covers with an exact test of the region: each tile square is clipped to
the box and then to both band edges with rational arithmetic. ``make
model-check`` runs 4,000 primitives and then two deliberately broken rules
(strict comparisons, and the band tested at the tile centre), which must
fail. Three further runs of 20,000 primitives each (seeds 1 to 3, about
470,000 tiles in all) found no difference between the rule and the region.

Case files
----------

``tests/gen_cases.py`` writes one folder under ``tests/cases`` for each run
(``make cases``). Every file starts with a comment line naming the generator
and is read with ``$readmemh``.

=============  ========  =========================================================
File           Width     Contents
=============  ========  =========================================================
stimulus.hex   256 bits  commands in order: opcode [255:248], flags [247:240],
                         stamp [239:232], three arguments [223:128], beat [127:0]
expected.hex   128 bits  list writes in append order with each entry's list
                         slot, one marker a header dump, resynchronization
                         points after a core reset, an end mark
headers.hex    32 bits   nonzero header words at dump x 4,096 + bin, the rest 0
=============  ========  =========================================================

The commands are a vertex beat (queued to the stream driver), one beat
repeated a given number of times, a register
write or read (read with expected value, mask and an optional second
allowed value), a poll of a register, waits for a number of cycles, for the
vertex queue, for an output position or for the register port, the
``lw_ready`` and ``vtx_tvalid`` patterns, a core or register port reset with
its timing, a reset placed on the edges of the register request just
queued, and a report that turns two time stamps into a figure. A stamp on a
vertex or on an expected list write records the ``clk`` cycle of its
transfer. A register request can be marked as crossing the next core reset,
held back and raised at that reset's release, used to calibrate the
acknowledge edge, or marked as one step of a reset sweep.

Testbench
---------

The testbench drives ``clk`` from ``+period_ns`` and ``cfg_clk`` at 10 ns
with a 0.37 ns phase, so their edges never coincide. Both resets are
asserted from time 0 for six ``cfg_clk`` cycles with the clocks running,
and no output is judged before the fourth ``clk`` edge of that reset. The
design's own assertions are held off (``$assertoff``) until that edge as
well. The reset synchronizer's output is a flop, so from a random power-on
state it can read low at the first three edges, and the ``if (!reset)``
guard of an assertion then lets it judge state that no reset has reached
yet. From the fourth edge the synchronized reset is high and the guard
works as written. The stream drivers use their own xorshift generators, so
the stall patterns do not depend on the simulator's seed.

The register master raises a request at a ``cfg_clk`` edge and takes the
acknowledge at the first edge where it sees ``cfg_ack`` high. It then keeps
``cfg_req`` up for 0, 1 or 2 more cycles (the request's number modulo 3)
before it lowers it, and it raises the next queued request at the same edge
at which it sees ``cfg_ack`` low. Both are allowed by the interface
document's handshake, and they make an acknowledge that falls early, or a
port that is not ready for the next request, show at the port.

These checks run in every cycle of every run:

* every list write matches the model in order, with address and data
* header words match the dump's table in any order, each bin once, at the
  frame's own ``HEADER_BASE`` (or, where the interface document allows
  either base, at one of the two for the whole dump)
* a frame's list writes all leave before its headers, and its headers before
  the next frame's list writes
* no list address is written twice in one frame
* the append behind each list write stored the entry's primitive index and
  stipple phase in the bin word's last and stipple fields, and every
  append that a bank wrote left as a list write (the bin word check below)
* ``lw_keep`` is 0001, 0011, 0111 or 1111
* ``lw_valid``, ``lw_data`` and ``lw_keep`` hold while ``lw_ready`` is low
* ``vtx_tready`` and ``lw_valid`` are low from the fourth ``clk`` edge after
  ``rst_n`` falls until the reset has ended, and in the directed cases until
  ``START``
* ``cfg_ack`` is low from the fourth ``cfg_clk`` edge after ``cfg_rst_n``
  falls until a new request is raised, never high without a request, and
  stays high until the master has lowered ``cfg_req``
* ``cfg_rdata`` changes only at the edge where ``cfg_ack`` rises and holds
  at every other edge, whether ``cfg_ack`` is high or low. In a register
  port reset it may change at the first four ``cfg_clk`` edges after
  ``cfg_rst_n`` falls, and it must be 0 after the fourth edge until the next
  acknowledge
* a request has an acknowledge within 400 ``cfg_clk`` cycles, and every wait
  has a limit of 400,000 ``clk`` cycles, under a 3 ms watchdog

The bin word check is the one check that looks inside the design. The
model of the bank macro (``tb/models/fakeram_256x64.sv``) records every
write whose empty and overflow bits are both 0, which is an append, under
its entry's list slot ``b 2^CAP + n`` (the written tail less one), as the
specification's bin state table lays the word out. Each expected list write
carries its slot, and the testbench takes the slot's oldest record and
compares it with the entry. Records written before the reset has acted and
those of appends that a core reset cut off are dropped, and a record left
at the end of a run fails it. The record is kept in Verilator builds only,
so the own checks that run the model in Icarus (the four-state and scan
shift simulations) do not make this check.

``scan_en`` is held at 0. ``scan_out`` is not checked, since it is not
defined in functional use and a netlist drives it from the scan flops.

Around a core reset the testbench also checks its own stimulus, so that a
case cannot drift away from the situation it is meant to cover. A request
marked as crossing the reset must be raised and not yet acknowledged when
``rst_n`` falls. A request held for the release is raised at the first
``cfg_clk`` edge after ``rst_n`` rises, and that edge must come before the
next ``clk`` edge. After a request that crossed a core reset the master
leaves the port idle for 30 ``cfg_clk`` cycles, so that a second acknowledge
shows as one without a request.

A run ends by draining the outputs, waiting 200 cycles for any extra beat
and printing ``BENCH PASS``. The first failure prints ``BENCH FAIL`` with
the record, the values seen and expected, and the time, and ends the run.

Resets on a request's own edges
-------------------------------

The model-checking counterexamples need a reset at a chosen ``clk`` edge of
one register request. The generator cannot know when the design serves a
request, so the testbench counts edges from two anchors that it sees at the
port: the ``cfg_clk`` edge at which the master raised the request, and the
edge at which ``cfg_ack`` rose for the last request marked as a calibration
(the same kind of request, raised from rest, so with the same latency). An
offset counts ``clk`` edges from the first one after the anchor. ``rst_n``
falls a quarter period before the offset's edge and rises half a period
after its last low edge, and ``cfg_rst_n`` falls 0.25 ns before a chosen
``cfg_clk`` edge after the anchor and rises 2 ns after its last low edge.
A step that would fall before the present stops the run.

A four-cycle ``rst_n`` swept through a request meets three cases, and the
generator gives each step the outcomes that its case allows.

==================================  ==========================================  ==================================
Reset's first edge                  Why                                         Allowed outcome
==================================  ==========================================  ==================================
offset 1 or 2 from the raising      no request can pass a two-flop              write lands after the reset, read
edge                                synchronizer by then                        returns the reset value
from the first ``clk`` edge after   the acknowledge synchronizer's first flop   write undone by the reset, read
the edge before the one where       already holds the access                    returns the written value
``cfg_ack`` rose (offset -10 from
the acknowledge edge)
in between                          not known at the port                       either, but once the later one
                                                                                is seen at some offset it must
                                                                                stay for every later offset
==================================  ==========================================  ==================================

Every request of a sweep must get exactly one acknowledge, and the master
leaves the port idle for 30 cycles after it so that a second one shows. A
write cut by ``cfg_rst_n`` may land or not in any of these cases, so the
sweeps that cut one accept either outcome and check the other registers.

Runs
----

The last column names the design review's findings and the model-checking
counterexamples (below) that each run covers.

==================  =======================================================  ==================
Run                 Covers                                                   Findings
==================  =======================================================  ==================
test=primitives     points of every size, smooth and not, on tile            R5 (by exact
                    corners; thin lines in all octants, along the axes       entries)
                    and on diagonals; diamond-exit ends that reach one
                    pixel into a tile; wide x-major and y-major lines up
                    to width 255; zero-length segments; strips with
                    ``tlast``, strips of one vertex, a point ending an
                    open strip; size and smooth from the first vertex;
                    stipple past 4,096 pixels; polylines whose later
                    segments merge, also after leaving a bin and coming
                    back one or two groups later in every bank;
                    segments within a few subpixels of the diagonal at
                    every magnitude up to 2^15, whose major axis (and so
                    the wide box and the next segment's stipple phase)
                    hangs on one bit; junk in unused beat bits
test=screen_edges   primitives on and across each screen edge, fully off
                    screen on each side and at the coordinate limits,
                    boxes ending exactly on tile edges and corners, the
                    13x9, 64x64 (written as 127x65) and 1x1 screens
                    between frames
test=overflow       ``CAP`` of 0, drops, overflow header flags,              R6
                    ``DROP_COUNT``, ``STATUS.OVERFLOW`` and its W1C
                    clear, ``CAP`` and ``LIST_BASE`` written in
                    mid-frame, ``CAP`` written as 15 and a list of 1,024
                    entries filled and overrun by one
test=frames         empty frames back to back, seven header dumps,           R5, R13, S1, S2
                    settings written before ``START``, primitive 0 after
                    a clear in every bin it covers, cleared bins in the
                    next frame, a frame end closing an open strip,
                    ``HEADER_BASE`` written while the frame's headers
                    are held back by ``lw_ready``
test=prim_limit     ``PRIM_BASE`` of 0x1FFFC and 0x1FFFF: no merges for      R5, A1
                    the overflow index, along a strip or in a bin, in
                    every bank; ``STATUS.PRIM_LIMIT`` set only then, its
                    W1C clear, numbering restarting each frame; each
                    index one bit away from 0x1FFFF first in cleared
                    bins of all 16 banks; from ``PRIM_BASE`` 0x1FF0, a
                    bin in each bank given 0x1FF0 + k and then
                    0x3FF0 + k, which differs from it in bit 13 alone,
                    as a strip that comes back to the bin two groups
                    later and merges there in the bank
test=registers      reset values, read and write of every field, clamps,      S2
                    read-only fields and bits, unnamed addresses,
                    ``START`` while busy and while ready, counters and
                    their clearing writes
test=core_reset     three core resets in mid-traffic: one falling 0.3 ns     R4, S3, H2, H3
                    into a cycle during a vertex handshake with list
                    writes held back, one 1.8 ns after a ``START``
                    request is raised, one after the core has taken a
                    ``LIST_BASE`` write; each request across a reset has
                    one acknowledge and either outcome (the register
                    reads back the written or the reset value, and
                    ``START`` is written again); a ``LIST_BASE`` write
                    raised in the first ``clk`` cycle after the release
                    reads back and is used exactly; exact binning after
                    each ``START``; then a four-cycle ``rst_n`` swept
                    over 55 positions through a ``LIST_BASE`` write and
                    55 through a read (above)
test=cfg_reset      three register port resets during binning: cutting a     H1
                    request before and after the core has taken it
                    (either outcome, checked by reading back), and with
                    no request; a request in the first cycle after each;
                    binning output exact throughout; then 116 writes of
                    ``LIST_BASE`` and ``SCREEN`` cut by ``cfg_rst_n`` at
                    the first or second ``cfg_clk`` edge, with ``rst_n``
                    on ``clk`` edges before it, each followed by reads of
                    every frame-scoped register and ``STATUS``
test=backpressure   a one-cycle stall behind two fully covered 60x8 tile     R1
                    lines with the cycle count bounded; long, short and
                    single-cycle ``lw_ready`` stalls; gaps in
                    ``vtx_tvalid``
test=latency        one-group point and segment latency, the latency         R2, R3, A2
                    with the walker's idle cycle, 16 single-bin
                    polylines of eight segments against their cycle
                    bound, and points back to back at tiles (0, 0),
                    (4, 0) and (0, 0) of bank 0 (also in bank 5, and 5
                    points alternating between two bins of bank 5)
test=workload       the sustained workload (below) without and with          R1, R2
                    ``lw_ready`` stalls
test=mixed_random   three frames of random primitives, random stalls on
                    both streams, random register reads and mid-frame
                    writes of the frame-scoped registers
==================  =======================================================  ==================

Model-checking counterexamples
------------------------------

Each counterexample that the Model checking document's Testbench cases
section turns into a case is played in one of the runs and checked exactly
against the model. The ids are H for the register handshake and A for the
append pipeline.

====  ===========================  ===============  ===============================================
Id    Model-checking run           Run              Case and check
====  ===========================  ===============  ===============================================
H1    fault_capture_reset          test=cfg_reset   a write of 0x5A5A5A5A to ``LIST_BASE`` (and
                                                    of 23 x 21 tiles to ``SCREEN``) cut by
                                                    ``cfg_rst_n`` at the first or second
                                                    ``cfg_clk`` edge after it is raised, with
                                                    ``rst_n`` low on 4 to 10 ``clk`` edges that
                                                    end from 3 edges before to 1 edge after that
                                                    edge; the register reads the written or the
                                                    reset value, every other frame-scoped register
                                                    and ``STATUS`` the reset value
H2    fault_read_data_reset        test=core_reset  a read of ``LIST_BASE`` holding the written
                                                    value, with the first edge of a four-cycle
                                                    ``rst_n`` from 10 edges before to 3 edges
                                                    after the ``cfg_clk`` edge at which
                                                    ``cfg_ack`` rises; one acknowledge, and
                                                    ``cfg_rdata`` is the written value and holds
H3    fault_clk_handshake_reset    test=core_reset  a write and a read of ``LIST_BASE`` with a
                                                    four-cycle ``rst_n`` swept in 55 steps from
                                                    the request's raising edge to past its
                                                    acknowledge (this RTL serves the request 9
                                                    ``clk`` edges after the raising edge, so 6
                                                    cycles after the access is step 15); one
                                                    acknowledge each, and once the request has
                                                    been served the write is undone and the read
                                                    returns the written value
A1    fault_drop_without_merge_ok  test=prim_limit  ``PRIM_BASE`` 0x1FFFF and a thin strip whose
                                                    two segments cover tile (0, 0) alone; bin 0
                                                    gets two entries
A2    fault_loose_idle_rule        test=latency     both queues empty and ``lw_ready`` high,
                                                    three points back to back at tiles (0, 0),
                                                    (4, 0) and (0, 0); bin 0 gets the first and
                                                    third at entries 0 and 1, bin 4 the second at
                                                    entry 0
====  ===========================  ===============  ===============================================

``LIST_BASE`` bits [1:0] read 0, so the written 0x5A5A5A5A reads back as
0x5A5A5A58. Its reset value is 0, so a write of 0 made from cleared capture
registers cannot be told from the reset value on ``LIST_BASE``. H1 is
therefore repeated on ``SCREEN``, where such a write stores 1 x 1 tiles.

Figures and bounds
------------------

The latency is counted from the ``clk`` edge that transfers a primitive's
last vertex to the edge that transfers the beat carrying its last entry.
``test=latency`` prints ``FIGURE latency_cycles`` for a point in one tile
with both queues empty, and ``latency_idle_cycles`` for a point whose bank
the previous point used one cycle earlier. Each fails above 20.

The sustained workload is a fixed stream of 2,000 items (seed 111) on the
default 60 x 34 tile screen with ``CAP`` 8. It holds 1,200 polyline segments in polylines
of 16 to 64 segments (16 to 96 pixels each, width 1), 400 wide lines (4 to
16 pixels wide, 64 to 512 pixels long) and 400 smooth points (16 to 128
pixels), shuffled by primitive and sent back to back. The model gives 8,406
groups and 8,645 walker cycles for it. ``FIGURE groups_per_kcycle`` is those
groups times 1000 over the cycles from the first vertex's transfer to the
last list write's. A second window of 500 items runs with short random
stalls (10% of cycles start a stall of 1 to 3 cycles) and prints
``stalled_groups_per_kcycle``.

Two directed bounds stand for the review's throughput faults. The stream of
two fully covered lines may take the model's walker cycles plus 26 (a cycle
for the second vertex, 20 of latency, the stall and 4 of margin), where the
fault R1 would take about twice the walker cycles. The 16 polylines may take
the larger of the model's walker cycles (8 a polyline) and their 144 vertex
beats, plus 24, where the fault R2 would take 15 cycles a polyline.

Results
-------

The table gives ``make bench-local`` (Verilator 5.046, the plain-write macro
models and the kit's cell models) on the RTL of this checkout. The twelve
runs take about 3.9 s together and 291,278 ``clk`` cycles.

==================  ======  ===========================================================
Run                 Result  Figures
==================  ======  ===========================================================
test=primitives     pass    1,267 list writes, 1 dump
test=screen_edges   pass    184 list writes, 4 dumps
test=overflow       pass    1,053 list writes, 4 dumps
test=frames         pass    157 list writes, 7 dumps
test=prim_limit     pass    531 list writes, 14 dumps
test=registers      pass    119 register requests
test=core_reset     pass    928 list writes, 3 dumps, 398 register requests
test=cfg_reset      pass    3,564 list writes, 2 dumps, 836 register requests
                            (118 abandoned)
test=backpressure   pass    full_cover_cycles 260 (limit 266), 7,032 list writes
test=latency        pass    latency_cycles 19, latency_idle_cycles 20,
                            segment_latency_cycles 19, polyline_cycles 155 (limit 168)
test=workload       pass    groups_per_kcycle 969, stalled_groups_per_kcycle 959
test=mixed_random   pass    7,980 list writes, 3 dumps
==================  ======  ===========================================================

The reset runs show the following at the ports. In ``test=core_reset`` the
first reset ends at 1194.935 ns, and the ``LIST_BASE`` write held for it is
raised at 1195.37 ns, before the ``clk`` edge at 1195.5 ns. It reads back as
written and the next frame's list writes use it. The ``START`` request of
the second reset is raised 1.8 ns before ``rst_n`` falls, and its one
acknowledge comes at 4795.37 ns, after ``rst_n`` has risen at 4765.8 ns. The ``LIST_BASE`` write of the
third reset is raised at 7305.37 ns, ``rst_n`` is low from 7320.8 ns to
7334.0 ns, and the acknowledge at 7345.37 ns is the only one. That write
reads back as the reset value, so the core served it just before the reset.
In ``test=cfg_reset`` both cut writes read back as written. In the second
port reset ``cfg_rst_n`` falls at 2410.5 ns, and ``cfg_ack`` rises at the
second ``cfg_clk`` edge after it (2425.37 ns), falls at the third and is
low at the fourth, as the interface document allows.

In the sweeps of ``test=core_reset`` the calibration requests see
``cfg_ack`` at the fifth ``cfg_clk`` edge after they are raised. A reset
from step 10 on undoes the write and lets the read return the written
value, and before step 10 the write lands after the reset and the read
returns 0. This RTL therefore serves a request at the ninth ``clk`` edge
after the raising ``cfg_clk`` edge, and both outcomes are reached. In the
H1 sweeps of ``test=cfg_reset`` all 58 writes cut at the first ``cfg_clk``
edge land (``rst_n`` starts before the access and holds it), and all 58
cut at the second edge leave the reset value (``rst_n`` starts after the
access).

A generic Yosys netlist of the RTL (34,289 cells, no delays) passed all
twelve runs in 4.2 s on the cases of commit 58a45fe, before the bit 13
frame of ``test=prim_limit`` was added. It has not been run on the present
cases. Six further seeds of every present case (``--reseed`` 1000 to 6000
of the generator) pass all twelve runs.

From a random power-on state (``+verilator+rand+reset+2``) and without the
assertion hold-off, three RTL assertions fired at the first ``clk`` edge,
in every run of the seed: ``queue_overflow`` in ``record_queue.sv`` line
225 with seed 4, ``coverage_walker.sv`` line 394 with seed 7, and
``bin_bank.sv`` line 242 in bank 0 with seeds 8 and 12. Each of them is
guarded by ``if (!reset)`` and fired because the synchronized reset still
held its power-on value (see Testbench), so the assertions themselves are
unchanged. With the hold-off, seeds 1 to 30 and the all-ones start
(``+verilator+rand+reset+1``) pass all twelve runs. ``make bench-random``
repeats the twelve runs with seeds 4, 7 and 12 in CI, which takes about
9 s after the bench is built.

Every check was seen to fail. A behavioural stand-in of the binner (used
only to debug the testbench, not kept) was built once for each injected
fault below, and the runs named caught it. Each model-checking fault was
given the stand-in in the form that the Model checking document describes,
and its id's case was seen to catch it: A1 also on a copy of
``test=prim_limit`` that holds its case alone, and H2 also with
``cfg_rdata`` registered at the acknowledge, where the read's step in the
last ``cfg_clk`` period before ``cfg_ack`` returns 0. The twice-written address check
sits behind the exact comparison, so it was shown on the duplicating fault
with that duplicate also added to a copy of the expected writes. The
stand-in with ``cfg_ack`` held high through the third edge of a port reset
passes, and through the fourth it fails. The two stimulus checks around a
core reset were shown on altered copies of the ``test=core_reset`` case:
with the release not placed before a ``cfg_clk`` edge, and with the
crossing request raised 300 cycles before the reset, so that it is
acknowledged first. The sweep rule failed on a copy with the two outcomes of
the write sweep swapped, the calibration check on a copy without a
calibration request, and the placement check on an early version of the
cases that put ``rst_n`` before the request was raised.

=====================================================  ==================================
Injected fault                                         Caught by
=====================================================  ==================================
cleared last primitive of 0 (R5)                       frames, overflow, core_reset,
                                                       latency, workload
ports gated by a slow synchronous reset (R4)           core_reset, cfg_reset (fourth edge
                                                       check)
``vtx_tready`` high after a reset before ``START``     core_reset, cfg_reset
``CAP`` applied in mid-frame (R6)                      overflow, mixed_random
latency of 25 cycles                                   latency, backpressure
an idle cycle after every polyline segment (R2)        latency (polyline bound)
half a beat a cycle after a stall (R1)                 backpressure (cycle bound)
off-by-one list-full compare                           overflow, registers
headers at the written, not the working, base (S1)     cfg_reset, mixed_random
tiles of a group in the wrong order                    ten runs
tile box clipped one tile beyond the screen            seven runs
drops counted as entries                               overflow, registers
one list write sent twice                              every run
``lw_data`` changing while stalled                     six runs
``lw_keep`` of 0101                                    eight runs
``cfg_ack`` left high through a port reset             cfg_reset
``cfg_ack`` high at the fourth edge of a port reset    every run
a second acknowledge after a core reset                core_reset
a ``cfg_ack`` pulse with no request                    eight runs
``cfg_ack`` high for one cycle only                    every run
``cfg_rdata`` changing while ``cfg_ack`` is high       every run
no ``cfg_ack`` at all                                  every run (request limit)
list writes stopping after 100 entries                 ten runs (wait limit)
``cfg_rst_n`` clearing the write data capture (H1)     cfg_reset
``rst_n`` clearing the read data register (H2)         core_reset
``rst_n`` clearing the request synchronizer and        core_reset
the acknowledge of the ``clk`` side (H3)
certain-merge drop at the overflow index (A1)          prim_limit, frames, mixed_random
the first of appends to words 0, 1 and 0 of one bank   latency
losing its pending write (A2)
=====================================================  ==================================

The later checks (the bit 13 frame, the ``cfg_rdata`` rule and the random
starts) were shown on altered copies of this checkout's RTL and testbench,
built outside the repository and run with the present cases.

=====================================================  ==================================
Altered copy                                           Caught by
=====================================================  ==================================
``register_port``'s read gate enabled in every cycle   every run (``cfg_rdata`` rule)
``cfg_rdata`` not cleared by a port reset              cfg_reset (``cfg_rdata`` rule)
a bank's merge compare blind to bit 13 of the index    prim_limit
no merge in a bank for an index with bit 13 set        prim_limit, mixed_random
testbench without the assertion hold-off               ``make bench-random``, every run
                                                       of seeds 4, 7 and 12
a bank assertion that fires at the first request       every run, after the hold-off
=====================================================  ==================================

The testbench and cases of commit 58a45fe pass the first and the third
copy in every run, and catch the fourth only in ``test=mixed_random``.

Mutants and coverage
--------------------

In run record-9, the sign-off command's mutant check, the same one that
``signoff run signoff/binner.toml --only lock,design,bench,coverage,mutants``
runs, caught all 30 mutants drawn over all modules (26 needed) and all 20
drawn in control logic (14 needed), with 6 set aside by rule. The run on
commit 58a45fe caught 28 and 20, the first run 26 and 19, and record-7,
before the bin word check, 29 and 20. Survivors were answered by better
tests. Near-diagonal segments whose major axis hangs on one bit of
``|dx|`` now catch the mutant of the ``x_major`` compare in
``primitive_assembly`` through the next segment's stipple phase, since a
thin segment's box is the same along either axis. The master that keeps
``cfg_req`` up after the acknowledge catches the inverted ``!ack_sync`` in
``register_port``'s ``cfg_ack`` logic, whose ``cfg_ack`` then stays up. The
macro models invert ``rd_out`` in a cycle with ``ce_in`` low, as a real
macro may leave it undefined, and so catch bank 7's ``header_capture`` stuck
at 1 (``test=backpressure``). With ``register_port``'s ``u_read_gate``
enable stuck at 1, ``cfg_rdata`` copies the core's read data in every cycle
and changes before ``cfg_ack`` rises, which the ``cfg_rdata`` rule catches
in every run.

Bank 7's ``request_prim[13]`` inverted (``bin_bank.sv`` line 83) survived
every port-level test. The register feeds only the bank's merge compare and
the ``last`` field that it writes, and ``START`` and every header dump clear
each word (empty flag set) before its first append, so the inverted bit is
stored and compared alike and no output changes. The primitive indices at
and above 8,192 that reach every bank (``test=prim_limit``) did not kill
it. The bin word check does, in every run that appends to bank 7: the word
then holds the entry's primitive with bit 13 inverted (``test=primitives``,
list write 3, slot 4544, ``02103`` against ``00103``).

The same run gives a coverage of 99.78% of lines (916 of 918) and 99.44% of
branches (352 of 354), against 90% each. Its list of what was not reached
holds the ``else if (marker_send)`` arm at ``frame_control.sv`` line 185 and
the ``default`` item of the ``case`` at line 220 (with line 221).

Release 1.1: clearing writes of the counters
--------------------------------------------

From release 1.1 a write to ``FRAME_COUNT``, ``ENTRY_COUNT``, ``DROP_COUNT``
or ``PRIM_COUNT`` sets the counter to the events of the cycle in which the
write takes effect, so no event is lost or counted twice across a clear. The
outcome therefore depends on the exact ``clk`` cycle of the write, which is
not visible at the ports. The testbench finds it by replaying one stimulus
several times from the same state. Each replay starts with a core reset, the
register set-up and ``START``, and then an anchor: a ``cfg_clk`` edge, and
the ``clk`` cycle a chosen offset of cycles after it. Every vertex, stall
pattern and register port reset of the replay is placed on cycles and edges
counted from the anchor, and every counter request is raised at its own
``cfg_clk`` edge after the anchor.

The design is cycle-deterministic in simulation, and a read and a write
raised at the same ``cfg_clk`` edge from the same state pass the same
synchronizers, so they take effect at the same ``clk`` edge *e*. A read
returns the count before that edge, R(*e*). So a read replay gives R(*e*) at
every request, and in a clearing replay with the same timing a later read of
the same counter at edge *m* must return exactly R(*m*) - R(*e*), with both
values taken from the read replay. At the end of a replay the model gives
the totals, so the final reads expect the model's total less R(*e*) of the
counter's last clear. In a replay at offset *d* - 1 the stream runs one cycle
earlier than at *d*, while the requests stay on their edges, so its read is
R(*e* + 1). The events in the cycle of a clear at offset *d* are the read at
*d* - 1 less the read at *d*, and the testbench counts the clears by that
number. The bench never learns the absolute cycle of the write. It only
relies on the write and its read taking effect at the same edge.

The testbench also checks its own replays. A timed request that finds the
port still busy at its edge stops the run, and every timed request must see
``cfg_ack`` as many ``cfg_clk`` edges after it is raised as the first one
(or as the first one after a port reset, which takes two edges more). Reads
in a read replay must lie between the model's count before and after their
primitive, or between 0 and the replay's total. A failed replay showed that
these checks are needed: with the vertex gap seed written at the anchor, the
first beat's own draw overwrote it, the stream of each replay depended on
the one before, and the final reads were 5 entries off. The seed is now set
before the anchor.

Each run below fails if a required case never happened.

=================  ==========================================================  =====================
Run                Clearing writes                                             Required
=================  ==========================================================  =====================
test=registers     with ``CAP`` 0 and three bins filled beforehand, one point  ``ENTRY_COUNT`` in
                   each for 1 entry, 2 entries, 3 entries and a drop, 4        cycles of 1, 2, 3
                   entries, 4 drops and 1 drop, one for a primitive, and a     and 4 entries,
                   frame end. Read replays at offsets 0 to 8 and clearing      ``DROP_COUNT`` of 1
                   replays at 1 to 8, each request read back 14 edges later    and 4 drops,
                                                                               ``PRIM_COUNT`` and
                                                                               ``FRAME_COUNT`` of 1
test=workload      the sustained workload of 2,000 items with two frame ends,  ``ENTRY_COUNT`` in a
                   a request to a random counter every 16 to 40 ``cfg_clk``    cycle with entries
                   edges, half of them clearing writes in the clearing
                   replay. Read replays at offsets 0 and 1, clearing replay
                   at 1
test=cfg_reset     four register port resets of five ``cfg_clk`` edges in      ``ENTRY_COUNT`` in a
                   mid-traffic (random ``lw_ready`` stalls and vertex gaps,    cycle with entries
                   ``CAP`` 2), each followed by a clearing write of another
                   counter raised at the first edge after the reset and a
                   read 20 edges later. Read replays at offsets 0 to 3,
                   clearing replays at 1 to 3
test=core_reset    a clearing write of ``ENTRY_COUNT`` raised in the first     none: no event can
                   ``clk`` cycle after the release of a core reset in          fall in these cycles
                   mid-traffic, and one of ``PRIM_COUNT`` raised just before
                   ``rst_n`` falls for 100 edges, twice the time the port
                   takes to acknowledge it, so that the core holds the
                   request and serves it in the first cycle after the
                   reset. All four counters read 0, and count exactly from
                   the next ``START``
=================  ==========================================================  =====================

The leads of the directed points in ``test=registers`` were set from read
replays over 60 offsets on this RTL, which met the appends at offset 22, the
numbering at 36 and the frame end at 50. They put every event at offset 4,
with room on both sides.

In ``make eco1-bench-local`` on the 1.1 RTL (Verilator 5.046), the clearing
writes of ``test=registers`` met these event counts:

===============  =====================================
Counter          Clearing writes by events in the cycle
===============  =====================================
``ENTRY_COUNT``  28 with none, and one each with 1, 2, 3 and 4
``DROP_COUNT``   14 with none, one with 1 and one with 4
``PRIM_COUNT``   7 with none, one with 1
``FRAME_COUNT``  7 with none, one with 1
===============  =====================================

In ``test=workload`` the five random clears of ``ENTRY_COUNT`` fell in
cycles of 2, 3, 3, 4 and 4 entries, and the 12 of ``PRIM_COUNT`` and
``FRAME_COUNT`` in cycles with no event. In ``test=cfg_reset`` the clears
of ``ENTRY_COUNT`` after a port reset met 1, 2 and 3 entries, and the
others no event. ``ID`` is read as 0x4249_4E02 in ``test=registers``,
``test=cfg_reset`` and ``test=mixed_random``.

The same bench on the 1.0.4 RTL fails ``test=registers``,
``test=cfg_reset`` and ``test=mixed_random`` on ``ID``
(``make eco1-bench-old``), and ``test=workload`` on a clear:
``read of 24: 00000201, expected 00000000 + 00000230 (slot 39) - 0000002c
(slot 38) = 00000204``. With ``ID`` set aside, ``test=registers`` fails at
the first clear in a cycle with an entry (``ENTRY_COUNT`` reads 0 where 1 is
expected) and ``test=cfg_reset`` at its first clear in a cycle with entries.
``test=core_reset`` passes on both, as it must.

The twelve runs take 5.2 s together in ``make eco1-bench-local``, and
``signoff run signoff/binner_eco1.toml --only design,bench,coverage,mutants``
gives 3.2 s of RTL simulation, 99.78% of lines, 99.44% of branches, and 30 of
30 and 20 of 20 mutants caught. Its draw holds no mutant of the clearing
line in ``register_file``. Four made by hand there (bit 0, 1 or 2 of the
events dropped, or one added) each fail ``test=registers`` and
``test=workload``. Every run also passes from a random power-on state with
seeds 4, 7 and 12.

The clears of ``FRAME_COUNT`` and ``PRIM_COUNT`` in a cycle with an event
are directed only (``test=registers``). A clearing write in the same cycle
as both an entry and a drop is checked on ``ENTRY_COUNT`` alone, and no run
clears a counter at its wrap.

The patched testbench, its cases and model are built from
eco/counter_clear/tb.patch into build/eco1 (``make eco1-sources``), and the
release 1.1 sign-off configuration runs them on the patched RTL, its
netlist and the ECO's routed netlist.

The 1.1 GHz grade
-----------------

The grade runs the same testbench and cases with ``clk`` at 909 ps. Two of
the sixteen runs fail there, ``test=registers`` and ``test=cfg_reset``,
on the RTL and on both netlists (run fast-2). The case generator places
the counter events of the clear sweeps at ``edge * 10 - lead`` clk cycles
after a ``cfg_clk`` edge, and the replays take each timed request to land
on the same clk edge in every replay. Both hold only when a ``cfg_clk``
period is exactly ten clk periods. At 909 ps the clears land two to eight
cycles later than the cases expect, so the sweep meets no event, and the
request phase drifts by a cycle between replays, so one tally is taken a
cycle off. The testbench and its cases are not changed for the grade.

The clears are checked at 909 ps by a directed test of their own
(tests/counter_clear, ``make fast-clear-check``). It runs the register port
and register file with random events on all four counter inputs in every
cycle and 1,500 requests, two thirds of them clearing writes. It takes each
clear's cycle from the file's write strobe, checks every counter against
its own sum of the inputs in every cycle, and checks every read. It runs
at 909 ps and 1.0 ns, each at two ``cfg_clk`` phases, and once on a copy
with release 1.0.4's clear, which must fail. In run fast-2 the four runs
found 0 errors, with clears of ``ENTRY_COUNT`` in cycles of 0 to 4 events,
and the copy failed. The test covers the register port and file only. The
counters' event inputs come from the rest of the design, whose function
at 909 ps is checked by the other fourteen runs and by equivalence with
release 1.1's netlist.

What is not covered
-------------------

* Wrap of the four counters at 2^32, and frames of more than 0x1FFFF
  primitives from ``PRIM_BASE`` 0 (the index limit is reached from a high
  ``PRIM_BASE`` instead).
* Register reads of ``STATUS.BUSY`` at a chosen time. The bit is only
  polled, and masked in the other reads.
* Unaligned register addresses and bits above a field's width in ``CAP``
  and ``SCREEN`` writes.
* A core reset during a header dump. The two resets overlap only in the
  H1 sweeps, around one register write with both streams idle.
* The strict steps of a reset sweep rest on two facts of the design
  documents, not of the interface document: a request needs at least two
  ``clk`` edges to reach the core, and ``cfg_ack`` comes through at least
  two ``cfg_clk`` flops after the access. A port with a shorter path could
  pass a step that should fail.
* The ``frame_control`` branch and ``case`` item above. Which frame-end
  timing reaches the branch is not visible at the ports.
* The rule for when a beat is formed with fewer than four slots. Slot order
  and ``lw_keep`` are checked, but not the number of slots in each beat.
* The design's assertions at the first three ``clk`` edges after power-on,
  which the testbench holds off. Outputs are not judged there either.
* The value of ``cfg_rdata`` after a write, which the interface document
  leaves open. Only that it holds is checked.
* Scan shift. ``scan_en`` stays 0 in every run.
* ``LANES`` other than 4.
