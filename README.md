# Doronicum-BIN

The line and point binner of a phone GPU's tile-based renderer. It takes
screen-space vertices on a 128-bit AXI4-Stream, forms points, segments and
polylines, expands wide lines and smooth points, and appends one entry per
covered 32x32 tile to that tile's bin list, writing the lists out on a
256-bit valid/ready stream. One flat block, `binner`, on the seven-metal
ASAP7 stack (M1 to M7) at 1.0 GHz, with 19 SRAM macros, on a die of
293.76 x 146.88 um.

![routed layout](runs/record-14/route.png)

The routed block of release 1.1 (run record-14, signal layers M2 to M4): the 16 bank
macros in two rows along the north and south edges, the input queue in the
north-west corner, the output queue pair in the east, and the logic in the
band between the rows.

## Release 1.1

Release 1.1 changes one function: a write to `FRAME_COUNT`, `ENTRY_COUNT`,
`DROP_COUNT` or `PRIM_COUNT` now sets the counter to the events of the
cycle in which the write takes effect, so no event is lost or counted
twice across a clear, and `ID` reads 0x4249_4E02. Release 1.0.4 is frozen
at the chip, so the change is a functional ECO on its final routed
database (Release 1.1 ECO in the specification). The frozen RTL,
testbench and flow still build release 1.0.4 exactly, byte for byte as in
record-13, and `make signoff` signs it off and then builds and signs off
the ECO under build/eco1.

| ECO target | Goal | Measured | Run |
|---|---|---|---|
| Changed register inputs | found by equiv on both netlists | 10 (the counters' low bits, `read_data[1:0]`) | record-14 |
| Start cells moved or resized | none | 0 moved, 0 resized | record-14 |
| Cells added | at most 134 (104 of the cones, 30 for hold) | 115: 104 of the cones, 9 hold buffers and 2 from the slew repair | record-14 |
| Cells removed | at most the 40 gates of the old cones, each listed | 40, each listed under `except` | record-14 |
| Ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged | record-14 |
| Hold at SS and FF | 7 ps, both modes | func +20.1 ps SS, +7.0 ps FF; shift +8.9 ps SS, +7.0 ps FF | record-14 |
| Setup at SS | met | +30.4 ps (func), +363.8 ps (shift) | record-14 |
| Nets rerouted | only what the patch touches | 267 nets, on every metal and via layer from M1 to M7, six of them on M7 (one register output and the five nets to the new hold buffers at the input queue's write data) | record-14 (`make eco1-layers`) |
| Clock skew (own goal) | at most 60 ps at SS | 59.1 ps with the final SPEF, now judged by `make eco1-checks` | record-14 |
| Every limit of the block | as for 1.0.4 | SIGNOFF PASS with the release bars, 30 checks | record-14 |

## Release 1.2: the 1.1 GHz grade

Release 1.2 adds `binner_fast`, a speed grade of release 1.1 with `clk` at
909 ps (1.1 GHz), in the released outline with the same pins and pin
order, so that the chip can place either grade in the same slot. The RTL
is release 1.1's, unchanged. The frozen stage scripts build it under
build/fast with the grade's settings (fast/flow/grade.tcl) and constraints
(fast/constraints/). SLVT stays out of every frozen stage and is placed by
one scripted swap after detailed routing, and a recovery stage takes it
back where the slack allows (Release 1.2 in the specification).

The grade is **not signed off**. `signoff run signoff/binner_fast.toml`
gives SIGNOFF OPEN: 25 checks pass, and bench, coverage, mutants and
gatesim are open on signoff/pending. Release 1.1's testbench, which is
locked, fails two of its sixteen runs at 909 ps because its cases and
replays assume that a cfg_clk period is exactly ten clk periods (run
fast-2). `make fast-clear-check` checks the counter clears at 909 ps in
its place. The figures below come from run fast-2, with the flow of
commit f8b90ed and the sign-off rows of commit 0b99762.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +9.8 ps (func, SS), +207.8 ps (shift, SS) | fast-2 |
| Hold | at SS and FF in both modes, 10 ps, with the 7 ps margin | func +14.2 ps SS, +7.0 ps FF; shift +10.5 ps SS, +7.0 ps FF | fast-2 |
| Port budgets | 450 ps vertex, 500 ps list writes, 4 ns register port | met; worst list-write output +25.8 ps at SS | fast-2 |
| SLVT | at most 25% of cells | 0.06% (30 of 48,840), 50 swapped, 20 taken back | fast-2 |
| Port registers | within 5% of the period of the mean clock arrival | 23.3 ps at SS | fast-2 |
| Clock skew (own goal) | at most 60 ps at SS | 51.8 ps, insertion 382.5 ps mean | fast-2 |
| Static IR drop | at most 3% per rail, macros at 3.3 and 5.5 mW | 2.39% (16.8 mV) | fast-2 |
| Power | reported | 142.3 mW at TT on the workload (129.9 mW at 1.0 GHz) | fast-2 |
| Outline, pins, pin order | release 1.0.4's | unchanged (sign-off `frozen`) | fast-2 |
| Layers | M1 to M7 | no net above M7 | fast-2 |
| Scan | full scan, chains of at most 400 | 32 chains of 80 to 232 flops, shifted through in simulation | fast-2 |
| Latency, throughput | at most 20 cycles, at least 900 groups per kcycle | 19, 969 | fast-2 |
| DRC, LVS | the kit's deck | 0 and 0 | fast-2 |
| Testbench, coverage, mutants, gate-level runs | pass | open: 14 of 16 runs, 20 of 24 gate-level runs; the counter clears pass the directed test | fast-2 |

Closed for the grade: the plan and its review (F1 to F6), the trial at
placement (fast-1), the flow with its Vt swap and recovery, the sign-off
configuration with its `[frozen]` table and hold goals, every own check
on its final database (scan shift, four-state, targets, views, clock
report, floorplan check with the utilization reported), the hand-off views
in build/fast/flow/views, and the runs table rows.

Open for the grade:

- The testbench rows on signoff/pending, above. The testbench is locked,
  so they stay until it can run at a clk period that is not a tenth of
  cfg_clk's.
- The grade has no `--release` run, which the open rows would fail.
  `make signoff` from a fresh clone with all three levels (run record-15,
  3 h 51 min) gave SIGNOFF PASS for releases 1.0.4 and 1.1 with every own
  check, and SIGNOFF OPEN for the grade on its testbench rows alone, with
  the figures of fast-2.
- The grade's setup margin at SS is +9.8 ps, with SLVT used on 30 cells
  only. The 15% budget of the swap stage leaves room if a later change
  needs it.
- The leakage recovery judges the functional mode alone on the routed
  design, because the sign-off SDC helper refuses a second mode's port
  delays in one session. Shift keeps +207.8 ps of setup at SS.
- The grade's placement in CI adds about five minutes, which leaves CI
  within 70 s of its 20-minute aim (1,130 s on an idle machine for commit
  d34d100).

## Targets

The targets of release 1.0.4 are below. Run record-14 rebuilt its database
with the same md5 sum as record-13's and signed it off again.

Figures from run record-13: `make signoff` in a fresh clone of commit
9a01f81 with an empty build folder. It gave **SIGNOFF PASS** (29 checks
passed, 5 not applicable) and every own script passed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +30.0 ps (func, SS), +370.4 ps (shift, SS) | record-13 |
| Hold, functional | at SS and FF, 10 ps; the ECO's own 7 ps margin at SS and FF | +20.0 ps SS, +11.9 ps TT, +7.0 ps FF | record-13 |
| Hold, scan shift | at SS and FF, 10 ps; the ECO's own 7 ps margin at SS and FF | +7.8 ps SS, +11.4 ps TT, +7.0 ps FF | record-13 |
| Port registers | within 50 ps of the mean clock arrival | 19.6 ps at SS (571 registers) | record-13 |
| Clock slew | at most 60 ps at TT | 45.8 ps | record-13 |
| Clock skew (own goal) | at most 60 ps at SS over all register and macro clock pins | 58.8 ps (extracted), insertion 398.4 ps mean | record-13 |
| Throughput | at least 900 groups per kcycle | 969 | record-13 |
| Latency | at most 20 cycles | 19 | record-13 |
| Size | about 50,000 cells | 42,225 cells after synthesis, 48,337 placed | record-13 |
| Modes | functional and scan shift, full scan, clock gating | both timed at SS, TT and FF; 32 chains of at most 232 flops, shifted through in simulation | record-13 |
| Static IR drop | at most 3% per rail | VDD 1.89%, VSS 2.18% from the bump feed points | record-13 |
| Vt mix | SLVT at most 25% of cells | 0% | record-13 |
| Layers | M1 to M7, nothing above | no net above M7 | record-13 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | 0 and 0 | record-13 |
| Liberty views (own goal) | setup and hold at the pins within 5 ps of the flat block with its 5% derate, at the SDC load and at the table's largest load | within 0.34 ps at the SDC load (record-13), within 0.79 ps at the largest load with the views that carry the derate at every load | record-14 |
| Flow timing (own goal) | final summary and ECO within 1 ps of sign-off, worst setup and hold of each mode and corner | within 0.1 ps | record-13 |
| Outline | 2:1, fixed at RTL freeze from 53% utilization | die 293.76 x 146.88 um, core 289.44 x 142.56 um | record-13 |
| Edges | vertex west, list writes east, register port and clocks north | placed so, held by the LEF check on the final design (and by the floorplan check on the placed design in CI) | record-13 |
| Testbench | mutants caught, coverage | 30 of 30 and 20 of 20 mutants, 99.78% of lines, 99.44% of branches | record-13 |

Runs and their figures are in [runs/](runs/runs.rst), which gives the commit
of each run. The excerpt of record-13's log is runs/record-13/excerpt.txt, and its
record (runs/record-13/record-13.rst) names the worst path of each mode
at each corner.

## Status

RTL freeze: the RTL of commit b11b1f8 is frozen.

Closed: the floorplan at the frozen outline, a clock tree of our own
(flow/cts.tcl: skew 58.8 ps in record-13, against 172.9 ps in record-1),
scan chains reordered along the tree's leaves after it is built, which cut
the hold buffers to 3,218 with the 7 ps ECO margin (5,993 in record-9 and
8,341 in record-1), shift-mode hold, decap cells before detailed routing
(58,269 kept in the final design, 218.2 pF, in record-13), the static drop
before and after them, an ECO stage that times one corner a session as
sign-off does, repairs hold to a 7 ps margin that the specification
derives from chip-level timing, routes each edit in a session of its own
and retries one that the router stops on DRT-1231, a final timing summary
at SS, TT and FF in both modes that names the worst paths, the hand-off
views with their three checks, late and early Liberty views that carry the
block's on-chip variation, the integration notes, and every mutant of the
draw. The flow's final summary and the ECO agree with the sign-off command
within 1 ps on the worst setup and hold of each mode at each corner
(runs/record-13/agreement.txt). The hand-off SDC and the clock tree
report use only the documented commands of the sign-off SDC helper
(`at_mean_arrival`, `mean_clock_arrival`). The layout repeats exactly:
record-12 and record-13, two fresh clones of the same flow up to the
views, gave the same databases, SPEF, GDS and hand-off SDCs, and only the
Liberty views differ, which record-12 still wrote nominal
(runs/record-13/repeat.txt). `signoff/pending` holds rows for the
1.1 GHz grade only (Release 1.2 above). CI (`.ci/run`) on a fresh clone of
commit d34d100 with an empty `HOME` passed its eight steps in 1,130 s
(18 min 50 s) on an idle machine, the grade's lock and design checks and
its `--early` run on its own placed database among them (1,096 s for
commit 5a1c368 on another machine of the same kind). The grade's placement
is most of the two steps that the grade adds, so CI is within 70 s of its
20-minute aim. On a machine busy with an ECO build the steps of 5a1c368
took 1,276 s (21 min 17 s).
The floorplan check in CI holds the placed utilization within 1 point of
53% and is seen failing on placed designs 2 points above and below.

Open:

- The clock skew meets its 60 ps goal with 1.2 ps to spare (record-13).
  Every run of that commit gives the same figure, but a change of the flow
  can move it.
- The smallest hold margins are the ECO's 7 ps at FF in both modes and
  +7.8 ps in shift mode at SS, on top of the 10 ps hold uncertainty. The
  7 ps covers the 4 to 6 ps that flat chip-level timing can take; the
  chip's own run still has to show it.
- Not measured: dynamic drop, and the decap cells' leakage, which the
  kit's Liberty views do not hold. Every figure that rests on the fakeram
  macros is an estimate, since their timing view is typical only.
- The ECO's new cells change the base layers (GCut, Active, LIG, LISD,
  SDT and LVT, with V0 and M1 inside the cells), so release 1.1 needs a
  full mask set. Its 267 rerouted nets change every metal and via layer
  from M1 to M7, six nets on M7 (record-14, `make eco1-layers`), so the
  ECO's configuration holds no layer. A routing session that holds every
  other net as a special net was not tried.
- Release 1.1's skew, judged with its final SPEF since `make eco1-checks`
  runs the clock report, is 59.1 ps against the 60 ps goal (record-14);
  it was judged at 50.5 ps on placement parasitics before.
- The ECO copies the patched netlist's cones whole, with their own address
  decode and read multiplexer: 104 cells for 40 removed. Reuse of logic
  that equiv proves equal was not tried.
- The patched testbench has no case in which a write to another address
  meets a counter event. The clears of `FRAME_COUNT` and `PRIM_COUNT` in
  a cycle with an event are directed only, and no run clears a counter at
  its wrap.
- The view check samples eight outputs at the SDC load and the table's
  largest load; loads between table columns are not checked. Record-13's
  views (release 1.0.4 as released) carry one shift per table, which reads
  up to 10.8 ps too much setup at 92 fF (run views-4).
- `optimize_mirroring` gave different results from run to run when it ran
  at the end of the clock tree stage's session. It now runs on a freshly
  read database, where it repeats, but the cause inside the tool was not
  found.
- The bin word check of the testbench looks into the bank macro models and
  runs in Verilator builds only. The own checks that use the models in
  Icarus do not make it.
- The flow's stages before the ECO (clock tree, shift hold, global route)
  still time both corners in one session, so their figures can differ from
  sign-off's by a few ps on the port paths. They are estimates that the
  ECO corrects.
- The ECO's routing sessions take about seven minutes each however small
  the edit, and the stage took 2,844 s alone at eight threads (run eco-3),
  against 1,573 s in record-11.

## Releases

Release 1.2, the 1.1 GHz grade, is not released: its figures come from run
fast-2 (flow of commit f8b90ed, sign-off rows of commit 0b99762), and its
testbench checks stay open as described under Release 1.2 above.

Release 1.1 is commit e02943b, release 1.0.4 with the counter-clear ECO.
In run record-14, a fresh clone with an empty build folder built and signed
off release 1.0.4 byte for byte as record-13, and the ECO on its database
gave SIGNOFF PASS with the release bars
(`signoff run signoff/binner_eco1.toml --release`,
runs/record-14/release_eco1.txt) after `--record` had written the ECO's
rows of runs/signoff.csv, with every own check passing on the ECO's
database. The ECO's first plain sign-off run failed only the record check,
since those rows did not exist yet, and `make eco1-signoff` on the same
build after they were committed passed with every own check
(runs/record-14/excerpt_eco1_final.txt). The ECO's views are in
build/eco1/flow/views. In run record-15, a fresh clone of d34d100 on a
machine new to the project, `make signoff` rebuilt 1.0.4 and 1.1 with the
md5 sums of record-13's and record-14's final databases and netlists. The
GDS writer stores the time of writing, so `make eco1-release-check` now
compares the GDS with its dates left out, against record-15's digest; with
the dates left out, 1.0.4's GDS has record-13's digest.

Release 1.0.4 is commit 9a01f81. From a fresh clone of it with an empty
build folder (run record-13), `make signoff` gave SIGNOFF PASS with every
own script passing, the view check judging the Liberty views with the
block's variation, `make views` built the hand-off views, and
`signoff run signoff/binner.toml --release` gave SIGNOFF PASS with the
release bars (runs/record-13/release_excerpt.txt). runs/signoff.csv comes
from `signoff run --record` on record-13's build and is committed after
the release commit; it is not an input of the flow. Against 1.0.3 it changes
the flow and the views only: the RTL and the layout up to detailed routing
are 1.0.3's, the ECO repairs to a 7 ps hold margin one corner a session
(604 cells added, against 280), the final timing summary and the ECO
agree with sign-off, the Liberty views carry the block's on-chip
variation, and the hand-off SDC finds its reference registers by the
project's own query.

Release 1.0.3 is commit 6a30dda. From a fresh clone of it with an empty
build folder (run record-11), `make signoff` gave SIGNOFF PASS with every
own script passing, `make views` built the hand-off views, and
`signoff run signoff/binner.toml --release` gave SIGNOFF PASS with the
release bars (runs/record-11/release_excerpt.txt). runs/signoff.csv comes
from `signoff run --record` on record-10's build, the same layout, and
the same command on record-11's build wrote it unchanged. The
release reorders the scan chains after the clock tree, so its layout
differs from 1.0.2's from the tree on, its scan order differs, and its
views replace 1.0.2's. The RTL and the testbench are those of 1.0.2.
Record-10, a fresh clone of commit 63ebea6 with the same flow, failed only
the record check, since the change moved the cell area and wire length
past its 2%. The items under Open are not sign-off failures, and nothing is
pending.

Release 1.0.2 is commit 31ba1a0 (run record-9, SIGNOFF PASS, release run
passed, runs/record-9/release_excerpt.txt). It added the early Liberty
views.

Release 1.0.1 is commit 90d42d5 (run record-8, SIGNOFF PASS, release run
passed, runs/record-8/release_excerpt.txt). It added the testbench's bin
word check to release 1.0.

Release 1.0 is commit 40cc20f (run record-7, SIGNOFF PASS, release run
passed, runs/record-7/release_excerpt.txt). It was released with one
surviving mutant, which release 1.0.1 closes.

## Use

Required tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and its `sta`, OpenROAD-flow-scripts' asap7 platform
in `$FLOW_HOME` and the ASAP7 kit in `$PDK_ROOT` (read at build time, nothing
copied into the repository), Verilator 5, Icarus Verilog, ngspice with the
kit's BSIM-CMG model for `make decap-report`, KLayout with its Python module
in `$PYTHON_EXE`, Python 3, and `rumur` for `make model` (Debian's package
`rumur`, installed by hand, since `make model` runs outside CI). Every
package that the project needs was served, so nothing stands in for another.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design rules, testbench, coverage and mutants through `signoff`, the coverage-rule check of the reference model, the flow through scan stitching with its failure checks and the floorplan check, and `signoff run --early` on the placed database; for the 1.1 GHz grade, its lock and design checks and its `--early` run on its own placed database |
| `make bench-local` | the twelve testbench runs with Verilator, outside `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI, needs `rumur`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each restarting from the stage whose inputs changed |
| `make clock-report` | skew and insertion delay at SS and clock pin slew at TT after the tree, after global route and on the final database |
| `make decap-report` | the decap capacitance of the final design, from the kit's decap netlists simulated with ngspice at TT |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for each mode and corner, technology LEF and set-up scripts |
| `make drop` | static IR drop at placement from the bump sources |
| `make drop-decap` | the same static drop at global route and after detailed routing, before and after the decap cells |
| `make checks` | the project's own sign-off scripts: scan shift simulation through every chain, the four-state reset simulation, the targets that `signoff` does not measure, and the checks of the hand-off views |
| `make outline` | the core and die outline for 53% utilization, from the placed netlist |
| `make checks-selftest` | shows each own script failing on a bad input |
| `make signoff` | release 1.0.4 (`make signoff-1.0.4`: the whole flow to GDS and views, the testbench, the clock and decap reports, `signoff run` and `make checks`) and then the release 1.1 ECO (`make eco1-signoff`), with the 1.1 GHz grade built beside 1.0.4 and signed off beside the ECO (`make fast-signoff`) |
| `make eco1-sources`, `make eco1-bench-local`, `make eco1-bench-old` | the patched RTL, testbench, cases and checks under build/eco1; the patched testbench on the patched RTL, and on the 1.0.4 RTL, where it must fail |
| `make eco1-synth`, `make eco1-cones`, `make eco1-patch`, `make eco1-repair`, `make eco1-final`, `make eco1-views` | the ECO stages: the patched RTL's synthesis, the changed registers and their cones, the patch on release 1.0.4's final database and its routing, the timing repair, fill and final database, the views |
| `make eco1-checks`, `make eco1-signoff` | the own checks on the ECO's database, and `signoff run signoff/binner_eco1.toml` with them |
| `make eco1-clock-report`, `make eco1-decap-report`, `make eco1-layers`, `make eco1-release-check` | the clock and decap reports on the ECO's database, the layers that it changed against 1.0.4's, and its final database and netlist against record-14's md5 sums and its GDS, with the write dates left out, against run record-15's |
| `make fast-place`, `make fast-cts`, `make fast-route`, `make fast-vt`, `make fast-eco-timing`, `make fast-eco`, `make fast-final`, `make fast-gds`, `make fast-views` | the 1.1 GHz grade's stages under build/fast: placement, clock tree, detailed routing, the Vt swap, the timing ECO, the leakage recovery, fill and final database, GDS, views |
| `make fast-checks`, `make fast-clear-check`, `make fast-signoff` | the own checks on the grade's database (with the directed counter-clear test at 909 ps), and `signoff run signoff/binner_fast.toml` with them |
| `make fast-early`, `make fast-ci-signoff` | the grade's `--early` run on its placed database, and its lock and design checks |

`.ci/run` installs what is missing and calls `make ci`.

## Documents

| Document | File |
|---|---|
| Binner specification: the plan, with its floorplan, clocking and the derivation of the main sizes and margins | doc/specification.rst |
| Binner interface: everything seen at the ports and registers | doc/interface.rst |
| Binner integration notes: pins, power, clocks, budgets, modes, scan and views for the chip team | doc/integration.rst |
| Design review: the review table | doc/design_review.rst |
| Verification: testbench runs and what they cover | doc/verification.rst |
| Model checking: the Murphi models | doc/model_checking.rst |
| Own sign-off checks: the project's own scripts | doc/own_checks.rst |
