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

The design is **not signed off**. Both levels are routed to GDS. The lane
partition gave SIGNOFF PASS in a whole run of the sign-off command (both
modes, SS and FF). The block's whole run passed 27 checks and failed two:
its static IR drop (VDD 2.27% and VSS 2.53% against its 2.0% share) and the
levels check, because the lane's RTL assertions changed after the lane's run
(its netlist did not). The clock skew across the hierarchy (123.8 ps against
100 ps) misses too. Every open item stands in `signoff/pending` with its
figure. The figures in the table below are from placement and are kept until
the next whole runs are recorded.

The table gives each target against its measured figure. The bench figures
come from `signoff run signoff/nts.toml --only bench` on commit `c4a1e21`,
and the layout figures from the runs named in `runs/runs.csv` (placement
only, ideal clocks, SRAM timing from typical-only views, so estimates).

| Target | Limit | Measured | Run |
|---|---|---|---|
| MAC columns | 8 to 16 | 16 | bench, `runs/function_first.rst` |
| Cycles per texel times columns | at most 80 | 80 (5.000 x 16) | bench `workload` |
| Latency beyond the MLP | at most 28 cycles | 17 (57 - 640/16) | bench `latency` |
| Credit after a query leaves the queue | at most 3 cycles | 1 (RTL assertion) | every bench run |
| Setup at SS with OCV, lane | 0 ps or better | +59.5 ps, placed | `lane-4` |
| Setup at SS with OCV, block | 0 ps or better | +72.4 ps, placed | `block-10` |
| Hold at SS and FF | 0 ps or better | +38.5 ps lane and +37.1 ps block at SS, placed; FF not run | `lane-4`, `block-10` |
| Port budgets (query 650 ps, AXI 900 ps, fill and result 400 ps, 500 ps after the ECO) | constrained | fill and result constrained at 500 ps; not yet signed off | early sign-off in CI |
| SLVT share | at most 25% of cells | 0% (no SLVT cell in use) | `lane-4`, `block-10` |
| Clock insertion and skew across the hierarchy | 595 ps and 100 ps | 513.3 ps and 123.8 ps (missed) | `make checks-clock` on the first routed runs |
| Static IR drop | 3% per rail (1.0% lane, 2.0% top) | lane 0.39%, top 2.27% VDD and 2.53% VSS (missed) | whole sign-off runs |
| Placed cells | about 214,000 | 166,863 (8 x 18,834 lane, 16,191 top) | `lane-4`, `block-10` |
| Partition utilization | 54% at the start | 54.8% | `lane-4` |

The sizing parameter stays at 16 columns, the value nearest 25,000 placed
cells a lane (18,834 at 16 columns, 14,729 at 8), as
`runs/lane_first_synthesis.rst` records. The design is not padded to the
estimate.

Closed: the full-size RTL of both levels with all 40 macros, the bench against
the reference model, coverage and mutants, placement of both levels at
1.0 GHz within the period, and the equivalence of the lane's stitched netlist
with its RTL. Open: the items in `signoff/pending`, and RTL freeze, which is not yet declared.

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the check that the generated cases are current, the bench with
coverage and mutants through the sign-off command, the lane through global
placement and scan stitching with its floorplan checks and equivalence, the
early sign-off of both levels, the self-tests of the project's own checks and the four-state reset check. `make checks` runs the project's own checks (`checks/README.rst`). `make flow-lane`
and `make flow-block` place each level; every result is rebuilt from the
committed files.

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
