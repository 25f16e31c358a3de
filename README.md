# Ashburton-NTS

Ashburton-NTS is the neural texture decompression sampler of a GPU texture
unit. For each texture query it reads a bilinear footprint of 4-bit latents
at two grid resolutions, interpolates them into 16 INT8 features, runs a
16-32-4 MLP with INT8 weights on a MAC array and returns four FP16 channels,
in query order. It is built on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one
top level (`nts`) and eight copies of one hardened lane partition
(`nts_lane`), with 40 SRAM macros.

![Placed lane partition](doc/images/nts_lane_placed.png)

The lane partition after detailed placement: latent banks 0 and 1 at the west
edge, banks 2 and 3 staggered, the weight SRAM at the east edge.

## Status

Both levels are signed off. On the layout of commit `a06eb24` (runs lane-18
and block-15 in `runs/runs.csv`), the whole runs of the sign-off command gave
SIGNOFF PASS for the lane partition and for the block, in both modes at SS and
FF, and the project's own checks (`make checks`) passed on those runs.
`make signoff` on a clean checkout of commit `fc66130` repeated both passes
and the checks with the same figures in 31 minutes. After two bench changes
that catch two more mutants (`runs/mutant_survivors.rst`), both levels' whole
runs on commit `c7d71dd` gave SIGNOFF PASS again on the same layout.
`signoff/pending` is empty. `runs/signoff_whole_runs.rst` holds excerpts of
the reports and says what the runs leave out. The RTL is frozen at commit
`156ba80` (specification, section 14).

The table gives each target against its measured figure. The bench figures
come from the block's whole run, the lane and block figures from each level's
whole run, and the figures across the hierarchy from `make checks` on both.

| Target | Limit | Measured | Source |
|---|---|---|---|
| MAC columns | 8 to 16 | 16 | block run, bench |
| Cycles per texel times columns | at most 80 | 80 (5.000 x 16) | block run, bench `workload` |
| Latency beyond the MLP | at most 28 cycles | 17 (57 - 640/16) | block run, bench `latency` |
| Credit after a query leaves the queue | at most 3 cycles | 1 (RTL assertion) | every bench run |
| Setup at SS with OCV | 0 ps or better | lane +44.2 ps, block +17.8 ps, flat +11.1 ps | level runs, `checks-timing` |
| Hold at SS and FF | 0 ps or better | lane +9.6 ps, block +12.4 ps, flat +5.1 ps (FF) | level runs, `checks-timing` |
| Port budgets (query 650 ps, AXI 900 ps, fill and result 400 ps, 500 ps after the ECO) | met | fill and result constrained at 500 ps, all met | block run, `slack` and `constrained` |
| Clock insertion and skew of `clk` across the hierarchy | 595 ps and 100 ps | 585.4 ps and 73.8 ps | `checks-clock` |
| `axi_clk` against `clk` insertion | within 100 ps | +9.6 ps | `checks-clock` |
| Static IR drop per rail, VDD / VSS | 1.0% lane, 2.0% top, 3% together | lane 0.14% / 0.17%, top 1.40% / 1.70%, together 1.54% / 1.87% | level runs, `checks-ir` |
| SLVT share | at most 25% of cells | 0% | `checks-slvt` |
| Scan chains | 21, each shifting | 21 chains, 30,502 flops | `checks-scan` |
| Line and branch coverage | at least 90% | 100% and 98.9% | block run, `coverage` |
| Mutants caught, all and control | the command's bars | block 29/30 and 19/20, lane 29/30 and 17/20 | level runs on `c7d71dd`, `mutants` |
| Placed cells | about 214,000 | 188,876 (8 x 20,534 lane, 24,604 top) | level runs |
| Partition utilization at the start | 54% | 53.9% | `checks-floorplan` |

The sizing parameter stays at 16 columns, the value nearest the planned cell
count (`runs/lane_first_synthesis.rst`). The design is not padded to the
estimate of 214,000 placed cells.

Known weaknesses: six mutants survive the bench, two in the block's run and
four in the lane's, one mutation appearing in both. They are read in
`runs/mutant_survivors.rst` as equivalent at the ports or visible only
through latency that the interface definition leaves open. The readings are
not proved. The DRC of the sign-off command runs
on a random fifth of each die's windows, the kit has no LVS deck, and the
SRAMs have typical-only views, so their timing and power are estimates. The
ECO has not been made.

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the check that the generated cases are current, the bench with
coverage and mutants through the sign-off command, the lane through global
placement and scan stitching with its floorplan checks and equivalence, the
early sign-off of both levels, the self-tests of the project's own checks and
the four-state reset check. `make checks` runs the project's own checks
(`checks/README.rst`). `make flow-lane` and `make flow-block` build each level
to GDS, and `make signoff` builds both from a clean checkout, runs the
sign-off command on each and then the project's own checks. It runs outside
CI. Every result is rebuilt from the committed files.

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
| `flow/` | layout stages, floorplan, pin, power grid and scan scripts, settings by level |
| `tools/` | tool-specific make rules, synthesis script and tool notes |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | table of layout runs and a record of each run that decided something |
