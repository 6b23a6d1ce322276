# Doronicum-BIN

The line and point binner of a phone GPU's tile-based renderer. It takes
screen-space vertices on a 128-bit AXI4-Stream, forms points, segments and
polylines, expands wide lines and smooth points, and appends one entry per
covered 32x32 tile to that tile's bin list, writing the lists out on a
256-bit valid/ready stream. One flat block, `binner`, on the seven-metal
ASAP7 stack (M1 to M7) at 1.0 GHz, with 19 SRAM macros, on a die of
293.76 x 146.88 um.

![routed layout](runs/record-7/route.png)

The routed block of run record-7 (signal layers M2 to M4): the 16 bank
macros in two rows along the north and south edges, the input queue in the
north-west corner, the output queue pair in the east, and the logic in the
band between the rows.

## Targets

Figures from run record-7: `make signoff` in a fresh clone of commit
40cc20f with an empty build folder. It gave **SIGNOFF PASS** (29 checks
passed, 5 not applicable) and every own script passed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps | +38.4 ps (func, SS), +377.6 ps (shift, SS) | record-7 |
| Hold, functional | at SS and FF, 10 ps | +13.9 ps SS, +8.5 ps TT, +2.0 ps FF | record-7 |
| Hold, scan shift | at SS and FF, 10 ps | +10.5 ps SS, +2.0 ps FF | record-7 |
| Port registers | within 50 ps of the mean clock arrival | 21.0 ps at SS (571 registers) | record-7 |
| Clock slew | at most 60 ps at TT | 40.3 ps | record-7 |
| Clock skew (own goal) | at most 60 ps at SS over all register and macro clock pins | 59.5 ps (extracted), insertion 396.3 ps mean | record-7 |
| Throughput | at least 900 groups per kcycle | 969 | record-7 |
| Latency | at most 20 cycles | 19 | record-7 |
| Size | about 50,000 cells | 42,225 cells after synthesis, 51,158 placed | record-7 |
| Modes | functional and scan shift, full scan, clock gating | both timed at SS, TT and FF; 32 chains of at most 232 flops, shifted through in simulation | record-7 |
| Static IR drop | at most 3% per rail | VDD 1.90%, VSS 2.18% from the bump feed points | record-7 |
| Vt mix | SLVT at most 25% of cells | 0% | record-7 |
| Layers | M1 to M7, nothing above | no net above M7 | record-7 |
| DRC, LVS | the kit's deck, no class beyond a stock block's | 0 and 0 | record-7 |
| Outline | 2:1, fixed at RTL freeze from 53% utilization | die 293.76 x 146.88 um, core 289.44 x 142.56 um | record-7 |
| Edges | vertex west, list writes east, register port and clocks north | placed so, held by the floorplan check and the LEF check | record-7 |

Runs and their figures are in [runs/](runs/runs.rst), which gives the commit
of each run. The excerpt of record-7's log is runs/record-7/excerpt.txt.

## Status

RTL freeze: the RTL of commit b11b1f8 is frozen.

Closed: the floorplan at the frozen outline, a clock tree of our own
(flow/cts.tcl: skew 59.5 ps and 6,043 hold buffers in record-7, against
172.9 ps and 8,341 in record-1), shift-mode hold, decap cells before
detailed routing (58,219 cells, 13,356 um2), an ECO stage that routes each
pass in a session of its own, the hand-off views with their three checks,
and the integration notes. `signoff/pending` is empty.

Open:

- One mutant survives the testbench: bank 7's `request_prim[13]` inverted
  (rtl/bin_bank.sv, 29 of 30 caught). The tests added for it (primitive
  indices at and above 8,192 in every bank) did not kill it, so it still
  needs a better test.
- The clock skew meets its 60 ps goal by 0.5 ps only.
- The integration notes quote the final database of run eco-1, which
  differs from record-7's by one ECO, and have not been brought to
  record-7's figures.
- Not measured: dynamic drop, and the decap cells' leakage, which the
  kit's Liberty views do not hold. Every figure that rests on the fakeram
  macros is an estimate, since their timing view is typical only.

## Release 1.0

Release 1.0 is commit 40cc20f. From a fresh clone of it with an empty
build folder (run record-7), `make signoff` gave SIGNOFF PASS with every
own script passing, `make views` built the hand-off views, and
`signoff run signoff/binner.toml --release` gave SIGNOFF PASS with the
release bars (runs/record-7/release_excerpt.txt). The open items above stay
open in this release. The surviving mutant is a weakness of the testbench,
not a sign-off failure.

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
