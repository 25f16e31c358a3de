# Ashburton-NTS

Ashburton-NTS is the neural texture decompression sampler of a GPU texture
unit. For each texture query it reads a bilinear footprint of 4-bit latents
at two grid resolutions, interpolates them into 16 INT8 features, runs a
16-32-4 MLP with INT8 weights on a MAC array and returns four FP16 channels,
in query order. It is built on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one
top level (`nts`) and eight copies of one hardened lane partition
(`nts_lane`), with 40 SRAM macros.

![Routed block](doc/images/nts_routed.png)

The routed block of the base revision: four lanes in each row, the spine
between the rows with the top's logic, the query, AXI and scan pins on the
west edge and the fill and clock pins on the north edge.

## Release 1.1

Release 1.1 adds tied-off spare cells to both levels, so that a later logic
fix changes metal and vias only. It delivers two revisions of the block.

| Revision | Contents |
|---|---|
| Base | The block with the result pins on the south edge at the east end, built by `make` from the RTL through synthesis, scan, floorplan, power grid, placement, spare cells, clock tree, routing and the GDS merge |
| ECO | The routed base block with the 74 `result_*` pins moved to the east edge at the end of the spine and only their nets rerouted (`flow/eco.tcl`). Lanes, macros, spare cells, clock tree, cells and outline are those of the base. |

The spare cells stand in fixed clusters of 16 cells (two-input NAND and NOR,
inverters and buffers of two drives, AOI22, OAI22, XOR2, XNOR2, two scan
flops and two tie cells) on a regular grid: 16 clusters in the lane and 42 in
the top, so that every logic cell lies within 25 um of one
(`doc/spec.rst`, section 6.7, and `doc/integration.rst`, section 11).

![Spare clusters of the block](doc/images/nts_spares.png)

The placed block with its spare clusters ringed in red: two rows along the
spine and one above the north lanes. `doc/images/nts_lane_spares.png` shows
the lane's 4 x 4 grid.

Release 1.1 is commit `ec86729`. `make signoff` on a clean checkout of that
commit rebuilt both revisions and gave SIGNOFF PASS at the release bars of
the sign-off command for the lane, the base block and the ECO block, in 36
minutes, and the project's own checks passed on both revisions
(`runs/release_1.1.rst`). `make views` then built the hand-off views of both.
`signoff/pending` is empty.

## Targets and results

The table gives each target against its measured figure in both revisions.
The lane is the same in both. The figures come from the whole runs of the
sign-off command with `--record` on runs lane-19, block-17 and eco-2 of
`runs/runs.csv` (layouts of commit `3b6ff9f`, recorded in
`runs/spare_cells.rst`), and the figures across the hierarchy from `make
checks` and `make checks-eco` on those runs. `make signoff` on the release
commit `ec86729` repeated them (`runs/release_1.1.rst`).

| Target | Limit | Base | ECO | Source |
|---|---|---|---|---|
| MAC columns | 8 to 16 | 16 | 16 | bench |
| Cycles per texel times columns | at most 80 | 80 (5.000 x 16) | 80 | bench `workload` |
| Latency beyond the MLP | at most 28 cycles | 17 (57 - 640/16) | 17 | bench `latency` |
| Credit after a query leaves the queue | at most 3 cycles | 1 (RTL assertion) | 1 | every bench run |
| Setup at SS with OCV | 0 ps or better | lane +49.2, block +14.2, flat +10.7 ps | block +14.2, flat +9.8 ps | level runs, `checks-timing` |
| Hold at SS and FF | 0 ps or better | lane +10.1, block +7.0, flat +7.0 ps (FF) | block +7.0, flat +7.0 ps | level runs, `checks-timing` |
| Fill and result ports | 400 ps outside, 500 ps after the ECO | constrained at 500 ps, met | constrained at 500 ps, met | `slack`, `constrained`, `checks-ports` |
| Result pins | south edge at the east end, east edge after the ECO | south, x = 539.6 to 553.6 um | east, M4, y = 103.0 to 139.0 um | `checks-floorplan` |
| Cells disturbed by the ECO | at most 500 | | 0 (74 pins moved, 74 nets rerouted) | ECO run, `frozen` |
| Spare cells | about 1 to 3% of a level's cells, every logic cell within 25 um | lane 256 (1.3%), 14.4 um; top 672 (2.9%), 20.7 um | the same | `checks-floorplan` |
| `clk` insertion and skew across the hierarchy | 595 ps and 100 ps | 477.9 and 62.2 ps | 477.9 and 62.2 ps | `checks-clock` |
| `axi_clk` against `clk` insertion | within 100 ps | +0.4 ps | +0.4 ps | `checks-clock` |
| Static IR drop per rail, VDD / VSS | 1.0% lane, 2.0% top, 3% together | lane 0.13 / 0.13%, top 1.40 / 1.71%, together 1.53 / 1.83% | top 1.40 / 1.71%, together 1.53 / 1.83% | level runs, `checks-ir` |
| Power at TT, workload | recorded | lane 36.12 mW, block 293.40 mW | block 293.39 mW | level runs |
| Die area | lane 11,600 um2, block 139,500 um2 | 11,554 and 138,998 um2 | 138,998 um2 | `goals` |
| SLVT share | at most 25% of cells | 0% | 0% | `checks-slvt` |
| Scan chains | 21, each shifting | 21 chains, 30,502 flops, no spare flop | the same | `checks-scan`, `checks-floorplan` |
| Line and branch coverage | at least 90% | 100% and 98.9% | the same | `coverage` |
| Mutants caught, all and control | the command's bars | block 29/30 and 20/20, lane 29/30 and 19/20 | the same RTL | `mutants` |
| Placed cells | about 214,000 | 187,000 (8 x 20,462 lane, 23,302 top) | the same | level runs |
| Partition utilization at the start | 54% | 53.9% | 53.9% | `checks-floorplan` |

The sizing parameter stays at 16 columns, the value nearest the planned cell
count (`runs/lane_first_synthesis.rst`). The design is not padded to the
estimate of 214,000 placed cells.

## Release notes

Changes from release 1.0 (commit `5f1c22a`):

* Spare cells in both levels, placed by the new `spares` stage of the flow
  after the first global placement, fixed, with their inputs tied and their
  flops on the `clk` tree and out of the scan chains. Release 1.0 had none,
  so a logic fix would have needed every layer again.
* The floorplan check holds the spare clusters of each level (mix, fixed
  status, ties, reach) and runs in CI on the lane and on the placed block,
  which CI now builds as well. It fails on a hand-written case.
* A project check (`checks-ports`) holds the functional constraints at 500 ps
  or more on every fill and result port bit. It stands in for the sign-off
  command there, because the command judges the locked 400 ps port entries
  first and never the ECO revision's own 500 ps. It fails on a copy at 450 ps.
* Both revisions were rebuilt, the ECO by its unchanged script, and signed
  off again. The block's setup margin fell from +36.8 to +14.2 ps on the same
  query input paths, and the top's clock power rose by 0.18 mW
  (`runs/spare_cells.rst`).

What is closed:

* Both revisions are signed off at every level, with the locked goals on die
  area. The ECO disturbs no cell, spare cells included, changes only the 74
  result pins and their nets, and is proved equal to the base by the sign-off
  command's `equiv`, `rtl` and `frozen` checks and by the equivalence tool
  (`make eco-equivalence`).
* The spare cells needed no entry in the sign-off configurations.
* `make views` builds the hand-off views of both levels in both revisions
  (`doc/integration.rst`, section 9).

Known weaknesses:

* Two lane mutants survive the bench (23, `input_valid` not reset, and 101,
  `readout_hidden` stuck at 1). Both differ from the RTL at the lane's own
  ports, and their proofs at the block's ports ended undecided within 40
  minutes, so they are listed, not proved (`runs/mutant_survivors.rst`).
  Block mutant 17 survives and is proved equal to the RTL.
* The sign-off command does not judge the ECO revision's own 500 ps port
  entries, since the included 400 ps entries bind first
  (`runs/eco_result_pins.rst`). `checks-ports` stands in for it.
* No spare cell has been claimed by an ECO yet.
* The SRAMs have typical-only views with a 10% derate and no layout, so
  every slack, power and IR figure that involves them is an estimate.
* The kit has no LVS deck: the sign-off command traces the GDS's metal to the
  cells' pins and extracts no device.

What was not run:

* The sign-off DRC runs on a random fifth of each die's windows (290 of the
  block's 1,450, 36 of the lane's 126); no run covered every window.
* The lane is tested where it stands, by the block's testbench, and the
  sign-off command runs the bench only at 16 MAC columns. The fills run was
  run once at eight columns outside it (`runs/mutant_survivors.rst`).
* No gate-level simulation with timing, no power with glitches, and no
  dynamic IR drop were run.

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the check that the generated cases are current, the bench with
coverage and mutants through the sign-off command, the lane through global
placement and scan stitching with its floorplan checks and equivalence, the
block through detailed placement with its floorplan checks, the early
sign-off of both levels, the self-tests of the project's own checks and of the
ECO's change check, and the four-state reset check.

Outside CI, `make flow-lane` and `make flow-block` build each level to GDS,
`make flow-eco` makes the ECO revision from the routed base block, and
`make views` builds the hand-off views of both levels in both revisions
(`doc/integration.rst`, section 9). `make signoff` (or `make -j2 signoff`)
builds both revisions from a clean checkout, runs the sign-off command at the
release bars on the lane, the block and the ECO block, proves the ECO equal to
the base with the equivalence tool, and runs the project's own checks on both
revisions (`make checks`, `make checks-eco`, `checks/README.rst`). `make
mutant-proofs` repeats the equivalence proofs of the mutant survivors. Every
result is rebuilt from the committed files.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every generated file.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface definition, design review record, integration notes, layout pictures |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model in Python and its tests |
| `tb/` | self-checking block testbench and the four-state reset check |
| `tests/` | generator of the test cases and the cases it writes |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `flow/` | layout stages, floorplan, pin, power grid and scan scripts, the ECO stage, GDS merge and hand-off views, settings by level |
| `tools/` | tool-specific make rules, synthesis script and tool notes |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | table of layout runs and a record of each run that decided something |
