# Doronicum-BIN

The line and point binner of a phone GPU's tile-based renderer. It takes
screen-space vertices on a 128-bit AXI4-Stream, forms points, segments and
polylines, expands wide lines and smooth points, and appends one entry per
covered 32x32 tile to that tile's bin list, writing the lists out on a
256-bit valid/ready stream. One flat block, `binner`, on the seven-metal
ASAP7 stack (M1 to M7) at 1.0 GHz, with 19 SRAM macros, on a die of
293.76 x 146.88 um.

![routed layout](runs/eco-1/route.png)

The routed block of run eco-1 (signal layers M2 to M4): the 16 bank macros
in two rows along the north and south edges, the input queue in the
north-west corner, the output queue pair in the east, and the logic in the
band between the rows.

## Targets

Figures from `signoff run --record` on the final database of run eco-1:
the routed database of the clean-checkout run record-4 (commit 22cfaad),
taken through the ECO stage, fill and GDS with the scripts of commit
7768cca. Its verdict is **SIGNOFF FAIL** on one check, shift-mode hold at
SS on three scan inputs. The design is **not signed off**.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +32.6 ps (func, SS), +375 ps (shift, SS) | eco-1 |
| Hold, functional | at SS and FF, 10 ps | +14.4 ps SS, +9.6 ps TT, +4.5 ps FF | eco-1 |
| Hold, scan shift | at SS and FF, 10 ps | **-8.3 ps** at SS on scan_in[20] (3 of 16,060 endpoints), -0.6 ps at TT; +4.1 ps FF | eco-1 |
| Port registers | within 50 ps of the mean clock arrival | 20.9 ps at SS (571 registers) | eco-1 |
| Clock slew | at most 60 ps at TT | 40.2 ps | eco-1 |
| Clock skew (own target) | at most 60 ps at SS over all register and macro clock pins | 58.4 ps (extracted), insertion 396.1 ps mean | eco-1 |
| Throughput | at least 900 groups per kcycle | 969 | eco-1 |
| Latency | at most 20 cycles | 19 | eco-1 |
| Size | about 50,000 cells | 42,225 cells after synthesis, 51,117 placed | eco-1 |
| Modes | functional and scan shift, full scan, clock gating | both timed at SS, TT and FF; 32 chains of at most 232 flops | eco-1 |
| Static IR drop | at most 3% per rail | VDD 1.90%, VSS 2.18% from the bump feed points | eco-1 |
| Vt mix | SLVT at most 25% of cells | 0% | record-2 |
| Layers | M1 to M7, nothing above | no net above M7 | eco-1 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | 0 and 0 | eco-1 |
| Outline | 2:1, fixed at RTL freeze from 53% utilization | die 293.76 x 146.88 um, core 289.44 x 142.56 um | eco-1 |
| Edges | vertex west, list writes east, register port and clocks north | placed so, held by the floorplan check | place-3 |

Runs and their figures are in [runs/](runs/runs.rst), which gives the commit
of each run.

## Status

RTL freeze: the RTL of commit b11b1f8 is frozen.

Closed since record-2: the floorplan at the frozen outline, a clock tree of
our own (flow/cts.tcl: skew 58.4 ps on eco-1's final database and 5,622
hold buffers at record-4's global route, against 172.9 ps and 8,341 in
record-1), decap cells before detailed routing, an ECO stage,
the tests that killed the two surviving mutants (29 of 30 and 20 of 20
caught), the port register skew and the clock slew. `signoff/pending` is
empty.

Open:

- Shift-mode hold at SS on three scan inputs (eco-1, -8.3 ps worst). Our
  sessions chose the port budgets' reference register without the gated
  registers and read those paths at +5 ps. Commit 316a46e makes them choose
  it as sign-off does, and a session on the same database then read the
  same -8.31 ps, but no clean-checkout run has confirmed the repair yet.
- The ECO's incremental route stopped on DRT-1231 in record-4 and record-5.
  Commit 40cc20f routes each edit in a session of its own and starts a new
  session after DRT-1231. A scratch run on record-5's database met DRT-1231
  and then routed clean, but no clean-checkout run has passed through it.
- `make signoff` from a clean checkout has not yet given SIGNOFF PASS, so
  release 1.0 has not been made. The hand-off views and their three checks
  were run on the eco-1 database only.

Not measured: dynamic drop; the decap cells' leakage, which the kit's
Liberty views do not hold.

## Use

Required tools: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, OpenROAD-flow-scripts' asap7 platform in `$FLOW_HOME`
(read at build time, nothing copied into the repository), Verilator 5,
Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`, Python 3,
and `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design rules, testbench, coverage and mutants through `signoff`, the coverage-rule check of the reference model, the flow through scan stitching with its failure checks and the floorplan check, and `signoff run --early` on the placed database |
| `make bench-local` | the twelve testbench runs with Verilator, outside `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (outside CI, needs `rumur`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final`, `make gds` | the flow stages, each restarting from the stage whose inputs changed |
| `make clock-report` | skew and insertion delay at SS and clock pin slew at TT after the tree, after global route and on the final database |
| `make views` | the hand-off views in `build/flow/views`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for each mode and corner, technology LEF and set-up scripts |
| `make drop` | static IR drop at placement from the bump sources |
| `make checks` | the project's own sign-off scripts: scan shift simulation through every chain, the four-state reset simulation, the targets that `signoff` does not measure, and the checks of the hand-off views |
| `make outline` | the core and die outline for 53% utilization, from the placed netlist |
| `make checks-selftest` | shows each own script failing on a bad input |
| `make signoff` | the whole flow to GDS and views, the testbench, the clock report, `signoff run` and `make checks` |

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
