# Ashburton-NTS

Ashburton-NTS is the neural texture decompression sampler of a GPU texture
unit. For each texture query it reads a bilinear footprint of 4-bit latents
at two grid resolutions, interpolates them into 16 INT8 features, runs a
16-32-4 MLP with INT8 weights on a MAC array and returns four FP16 channels,
in query order. It is built on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one
top level (`nts`) and eight copies of one hardened lane partition
(`nts_lane`), with 40 SRAM macros, and as a speed grade at 1.1 GHz
(`nts_1100` on eight `nts_lane_1100`) in the same outline. Revision B
(`nts_b` on eight `nts_lane_b`) is the 1000 MHz block with ECO 3's function
and a clock gate in front of each SRAM macro.

![Routed block](doc/images/nts_routed.png)

The routed block of the base revision: four lanes in each row, the spine
between the rows with the top's logic, the query, AXI and scan pins on the
west edge and the fill and clock pins on the north edge.

## Release 1.5

Release 1.5 adds revision B, an all-layer revision of the 1000 MHz block
that gates the clock of each SRAM macro by its accesses, and repairs ECO 3's
short M4 runs on both grades. Revision B has ECO 3's function at every port
and register, with ECO 2's and ECO 3's changes written into its sources
(`rtl_b/`, the files that differ from `rtl/`), the ECO revision's pins and
port budgets, and the 1000 MHz floorplan and outline, so it replaces
`nts_eco3` without a change at the pins (specification, section 17;
integration notes, section 15). The eight levels of release 1.4 stay: the six
of release 1.3 rebuild to the checksums of `eco/release_1.4.sha256`, and the
two ECO 3 levels to those of their repair (`eco/eco3_repair.sha256`).

| Level | Contents |
|---|---|
| `nts_lane_b` | The lane from revision B's RTL in the 1000 MHz lane's outline, macro places and pins, with a clock gate in front of each of its five SRAMs, a clock step of its own and fresh spare cells |
| `nts_b` | The top from revision B's RTL on eight routed `nts_lane_b`, with the result pins on the east edge placed by the floorplan, and fresh spare cells with more flops and complex gates near the queue and the register block |
| `nts_eco3`, `nts_1100_eco3` | ECO 3 of release 1.4 with nine short M4 runs rerouted (seven on `nts_eco3`, ECO 2's two markers among them, and two on `nts_1100_eco3`), every other wire held |

Each SRAM wrapper places an `nts_clock_gate` in front of its macro, enabled
by the macro's chip enable, with `scan_en` as test enable. The lane's clock
step takes each gate off the clock net before the tree is built, gives each
SRAM clock pin a BUFx12f driven from its gate, and taps the gate from the
ungated tree net that brings the SRAM pin nearest the registers' mean arrival
at SS (design review, row B1). The gates' enables meet their gating checks
with 203.7 to 316.4 ps at SS after routing, so no enable had to be formed a
cycle earlier (`runs/revision_b_lane.rst`). The macros' clock pins draw
3.38 mW of a lane's 25.99 mW, against 13.45 of 36.12 mW in the base lane
(`runs/revision_b_power.rst`).

![Revision B's lane and its SRAM clock gates](doc/images/nts_lane_b_gates.png)

The routed lane of revision B with its five SRAM clock gates (red) and their
clock wires (green): each gate stands by its macro's clock pin.

![Revision B's routed top](doc/images/nts_b_routed.png)

Revision B's routed top on eight `nts_lane_b`: the spine with the top's
logic between the rows, the result pins on the east edge at the end of the
spine.

Release 1.5 is commit `c9570d2`. `make -j2 signoff THREADS=8` on a clean
checkout of that commit built all ten levels, gave SIGNOFF PASS at the
release bars for `nts_lane`, `nts`, `nts_eco`, `nts_eco2`, `nts_eco3`,
`nts_lane_1100`, `nts_1100`, `nts_1100_eco3`, `nts_lane_b` and `nts_b`,
rebuilt the six release 1.3 DEFs to the checksums of
`eco/release_1.4.sha256` and the ECO 3 pair to those of its repair, passed
every proof and failing case, the project's own checks on all seven
revisions (8, 8, 8, 9, 8, 9 and 9 of each), revision B's clock gate and
SRAM gate checks with their bad inputs and ECO 3's window DRC check on both
grades, in 175 minutes; `make views` on the same checkout then built the
views of all ten levels and passed all 40 read-back checks in 228 seconds
(`runs/release_1.5.rst`). `eco/release_1.5.sha256` holds the ten final DEFs
of that run; revision B's two equal those of the recorded runs below. What
is open in 1.5 is listed in the release notes. `signoff/pending` is empty.

### Targets of revision B

The figures come from the whole runs of the sign-off command with `--record`
on the final layouts, runs lane-b-4 and revb-top-2 of `runs/runs.csv`
(layouts of the settings and scripts of commits `0e50214` and `f6356c1`,
recorded in `runs/signoff.csv` at commits `96892d3` and `84a2f4b`), from
`make checks-b` on them, and from the lane's clock report. The flat timing
of the 40 enables (`make checks-enables CHECKS_REVISION=b`) was added after
the release commit and ran on the same layouts. The base lane and
`nts_eco3` stand beside them.

| Target | Limit | Before | `nts_lane_b` | `nts_b` | Source |
|---|---|---|---|---|---|
| Function | ECO 3's at every port and register | | bench at ECO 3's behaviour | the same; RTL proved equal to ECO 3's | bench, `revb-proofs` |
| Power at TT, workload | lane 28.9 mW, block 234.7 mW | 36.12 and 293.40 mW | 25.99 mW | 212.41 mW | `power`, `goals` |
| Setup at SS with OCV | 0 ps or better | lane +49.2, top +13.8, flat +10.1 ps | +43.5 ps | top +20.5, flat +13.4 ps | level runs, `checks-timing` |
| Hold at SS and FF | 0 ps or better | lane +10.1, top +7.0, flat +7.0 ps | +6.5 ps (FF) | top +10.5, flat +4.7 ps (FF) | level runs, `checks-timing` |
| Gating checks of the SRAM enables, setup at SS and hold at FF | 0 ps or better | | +203.7 to +316.4 ps, hold +148.1 to +166.7 ps | all 40 flat: +213.8 to +324.1 ps, hold +145.0 to +163.7 ps | lane clock report, `checks-enables` |
| `clk` insertion and skew across the hierarchy, SRAM pins included | 595 ps and 100 ps | 477.9 and 61.8 ps | 263.5 and 37.5 ps in the lane | 486.4 and 63.3 ps | `checks-clock` |
| `axi_clk` against `clk` insertion | within 100 ps | +0.4 ps | | +4.5 ps | `checks-clock` |
| Static IR drop per rail, VDD / VSS, lane and top together | 3% | 1.53 / 1.83% | 0.09 / 0.11%, the lane alone | 1.10 / 1.34% | `ir`, `checks-ir` |
| Die area | lane 11,600 um2, block 139,500 um2 | 11,554 and 138,998 um2 | 11,554 um2 | 138,998 um2 | `goals` |
| SLVT share | at most 25% | 0% | 0% | 0% | `checks-slvt` |
| Scan chains | 21, each shifting | 21 | 2 per lane | 21, each shifting | `checks-scan` |
| Every SRAM clock pin through its own gate, gate within 10 um | every pin | | 5 of 5 | 40 of 40 | `flow-lane-b-checks`, `checks-sram-gates-top` |
| Line and branch coverage | at least 90% | 100% and 98.9% | | 100% and 98.9% | `coverage` |
| Mutants caught, all and control | the command's bars | 29/30 and 20/20 | | 29/30 and 20/20 | `mutants` |
| Deliberate bugs caught | every one | 7 of 7 | 2 of 2 | 9 of 9 | `faults` |
| Placed cells | about 214,000 | 20,462 a lane, 186,998 the block | 21,182 | 193,705 (8 lanes and 24,249 in the top) | level runs |
| Wire length | recorded | 149,379 and 362,180 um | 149,319 um | 362,410 um | level runs |

### ECO 3's repair

The kit's deck asks for 44 nm of parallel run between M4 wires on adjacent
tracks (M4.S.5), a rule that the technology LEF cannot give the router and
that the sign-off command does not judge. The ECO 3 stage now scans every M4
shape of its routed layout for such runs on a changed net (and on ECO 2's
nets on `nts_eco3`) and reroutes the shorter net of each with a blockage on
its track, every other wire held. Both levels again give SIGNOFF PASS with
`--record` (runs eco3-repair-signoff-1 and g1100-eco3-repair-signoff-1), with
no cell disturbed, the frozen layers held and the same setup slack; hold at
FF on the grade is +1.108 ps (+1.155 ps before). `make eco3-drc-windows`
passes on both grades. The setup loss of 3.4 ps on the grade at ECO 3 was
traced to the port budgets' reference register, which moved with the mean
clock arrival when ECO 3's new wires loaded 69 held clock nets, and the hold
shift to new coupling on one clock leaf (`runs/eco3_drc_repair.rst`).

## Release 1.4

Release 1.4 adds revision ECO 3 on both grades: `STATUS` bits 12:9 read
`QUEUE_PEAK`, the largest queue occupancy since the last core reset, which
the driver uses to size the texture address unit's bursts (interface
definition, section 12.1). It is a metal-only change on the top's spare
cells, made on ECO 2's routed top as `nts_eco3` and on the grade's routed top
as `nts_1100_eco3`, and the first change that claims spare flops and joins
them to the scan chains (specification, section 16). The six levels of
release 1.3 stay as released: `make` rebuilds their final DEFs to the
checksums of `eco/release_1.3.sha256`, which equal those of release 1.3's
run on another machine.

| Level | Contents |
|---|---|
| `nts_eco3` | ECO 2's routed top with 43 spare cells claimed (4 flops as the peak register, 33 gates, 6 buffers) and only the 74 changed nets rerouted, on M2 to M5 |
| `nts_1100_eco3` | The grade's routed top with 44 spare cells claimed (4 flops, 34 gates, 6 buffers) and only the 78 changed nets rerouted, on M2 to M5 |

The RTL change is a patch (`eco/nts_eco3.patch`) that `make eco3-rtl`
applies after ECO 2's patch to copies of its own under `build/eco3/rtl`,
which both levels name; `rtl/`, ECO 2's copies and the grade's stay as
released. The peak register holds the largest occupancy of the earlier
cycles and the field adds the current one, because the occupancy's next
state arrives too late for the spare gates (`runs/eco3_queue_peak.rst`,
section 2). The mappings onto spare cells are the project's own, one per
grade (`flow/settings/nts_eco3_mapping.toml` and
`nts_1100_eco3_mapping.toml`), and the stage `flow/eco3.tcl` writes the claim
tables `eco/nts_eco3_claims.tsv` and `eco/nts_1100_eco3_claims.tsv`. Each
claimed flop joins one of the top's four `clk` scan chains, which grow to
581, 580, 580 and 580 flops.

![ECO 3 on the 1000 MHz top](doc/images/nts_eco3_claims.png)

The west end of the 1000 MHz top's spine after ECO 3, with the claimed cells
labelled by function and the changed nets drawn in orange.

Release 1.4 is commit `f8ec88c`. `make -j2 signoff THREADS=8` on a clean
checkout of that commit built all eight levels, gave SIGNOFF PASS at the
release bars for `nts_lane`, `nts`, `nts_eco`, `nts_eco2`, `nts_eco3`,
`nts_lane_1100`, `nts_1100` and `nts_1100_eco3`, rebuilt the six released
DEFs to the checksums of `eco/release_1.3.sha256`, passed every proof and
failing case, and passed the project's own checks on all revisions (8, 8, 8,
9, 8 and 9 of each), in 113 minutes (`runs/release_1.4.rst`). What is open
in 1.4 is listed in the release notes below and in
`runs/eco3_queue_peak.rst`, section 10. `signoff/pending` is empty.

### Targets of ECO 3

The figures come from the whole runs of the sign-off command with
`--record` on the final layouts of commit `66518a8` (runs eco3-signoff-1 and g1100-eco3-signoff-1) (recorded in
`runs/signoff.csv`), from `make checks-eco3` and `make checks-1100-eco3` on
them, and from the ECO 3 stage's own timing (`runs/eco3_queue_peak.rst`).

| Target | Limit | `nts_eco3` (1000 MHz) | `nts_1100_eco3` (1100 MHz) | Source |
|---|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0 | 0 | `frozen`, `goals` |
| Frozen against the start | base layers, placement, ports, pins, pin order, outline, clock tree; M6 to M9 and V5 to V8 | held | held | `frozen` |
| Layers changed | | M1 (via pads), V1 to V4, M2 to M5 | the same | `frozen`, stage report |
| Setup at SS with OCV | 0 ps or better | top +13.8, flat +10.1 ps (start +13.9) | top +10.8, flat +8.6 ps (start +14.2) | level runs, `checks-timing` |
| Hold at SS and FF | 0 ps or better | top +7.0 ps, flat +7.0 ps (FF) | top +1.2 ps, flat +10.4 ps (FF) (start +1.4) | level runs, `checks-timing` |
| Read data bits 12:9, setup at SS | 0 ps or better | +180.0 ps | +88.0 ps | stage timing |
| New scan links, hold at FF in shift | 0 ps or better | +21.3 ps worst | +24.9 ps worst | stage timing |
| Port budgets | fill and result 500 ps; the grade's query 650 and s_axi 900 ps | met | met | `slack`, `checks-ports` |
| `clk` insertion and skew across the hierarchy | 595 ps and 100 ps | 477.9 and 61.8 ps | 479.9 and 56.9 ps | `checks-clock` |
| `axi_clk` against `clk` insertion | within 100 ps | +0.4 ps | +5.9 ps | `checks-clock` |
| Static IR drop per rail, VDD / VSS, lane and top together | 3% | 1.53 / 1.83% | 1.68 / 2.01% | `checks-ir` |
| SLVT share | at most 25% | 0% | lane 10.0%, top 22.0%, block 11.5% | `checks-slvt` |
| Scan chains | 21, each shifting | 21 chains, 30,506 flops | 21 chains, 30,506 flops | `checks-scan` |
| Power at TT, workload | recorded | 293.40 mW (ECO 2 293.40) | 321.64 mW (grade 321.63) | level runs |
| Wire length | recorded | 362,181 um (+2,307) | 374,125 um (+2,234) | level runs |
| Line and branch coverage | at least 90% | 100% and 98.9% | 100% and 98.9% | `coverage` |
| Mutants caught, all and control | the command's bars | 29/30 and 20/20 | 29/30 and 20/20 | `mutants` |
| Deliberate bugs of the patches caught | every one | 7 of 7 (ECO 3's 4, ECO 2's 3) | 7 of 7 | `faults` |

## Release 1.3

Release 1.3 adds the 1100 MHz speed grade of the block: ECO 2's function
with the ECO revision's pins, built again from synthesis at a 909 ps core
clock and an 1818 ps AXI4-Lite clock at the same slow corner (SS, 0.63 V,
100 C), in the same outline and pin places, as two levels of its own
(specification, section 15). The three 1000 MHz revisions of release 1.2 stay
as released: `make` rebuilds their four final DEFs to the checksums of
`eco/release_1.2.sha256`, which equal those of release 1.2's clean rebuild
on this machine and on another.

| Level | Contents |
|---|---|
| `nts_lane_1100` | The lane from `rtl/` at 909 ps, with SLVT cells where synthesis and repair need them and delay cells for hold, in the 1000 MHz lane's floorplan with its macro places, pins and spare cells |
| `nts_1100` | The top from `rtl/` with ECO 2's patch, at 909 and 1818 ps, on eight routed `nts_lane_1100`, with the result pins on the east edge placed by the floorplan where the ECO revision put them, the query input window of section 15.3, and its spare cells |

The grade's RTL is `rtl/` with ECO 2's patch, in copies under
`build/g1100/rtl` that `make grade-rtl` writes; no RTL change of its own was
needed. Each level's settings name its cell sets (`[cells]` in
`flow/settings/nts_lane_1100.toml` and `nts_1100.toml`); the 1000 MHz
settings keep the released defaults. The last setup misses on the query
inputs are mended on the routed top by swapping buffers and delay cells to a
faster threshold voltage of the same footprint (`flow/vt_eco.tcl`, 160
swaps). The grade's runs are recorded in `runs/speed_grade_1100.rst`.

Release 1.3 is commit `dc67428`. `make -j2 signoff THREADS=8` on a clean
checkout of that commit built all six levels, gave SIGNOFF PASS at the
release bars of the sign-off command for `nts_lane`, `nts`, `nts_eco`,
`nts_eco2`, `nts_lane_1100` and `nts_1100`, rebuilt the four 1000 MHz DEFs
to the checksums of `eco/release_1.2.sha256` and the grade's two DEFs to
those of its recorded runs, passed every proof and its failing case, and
passed the project's own checks on all three revisions and the grade (8, 8,
8 and 9 of each), in 88 minutes; `make views` then built and read back every
level's views (`runs/release_1.3.rst`). `signoff/pending` is empty.

![Routed top of the 1100 MHz grade](doc/images/nts_1100_routed.png)

The routed top of the grade: the floorplan of the 1000 MHz block, with the
result pins on the east edge at the end of the spine.

### Targets of the grade

The grade's figures come from the whole runs of the sign-off command with
`--record` on the final layouts, runs g1100-lane-6 and g1100-block-7 of
`runs/runs.csv`, recorded in `runs/signoff.csv` at commit `5437412` (the
final layouts; the release commit rebuilds them), and
from `make checks-1100` on them. The 1000 MHz column gives ECO 2's run
eco2-1 and the lane's run lane-19, as in the table further down.

| Target | Limit | 1000 MHz (ECO 2) | 1100 MHz grade | Source |
|---|---|---|---|---|
| Core and AXI clock | 909 and 1818 ps for the grade | 1000 and 2000 ps | 909 and 1818 ps | level runs |
| Cycles per texel times columns | at most 80 | 80 | 80 (5.000 x 16), 220 Mtexel/s | bench `workload` |
| Latency beyond the MLP | at most 28 cycles | 17 | 17 (57 cycles, 51.8 ns) | bench `latency` |
| Setup at SS with OCV | 0 ps or better | lane +49.2, top +13.9, flat +9.7 ps | lane +13.1, top +14.2, flat +7.9 ps | level runs, `checks-timing` |
| Hold at SS and FF | 0 ps or better | lane +10.1, top +7.0, flat +7.0 ps (FF) | lane +10.2, top +1.4, flat +10.4 ps (FF) | level runs, `checks-timing` |
| Query input window | 650 ps outside, 0 ps minimum | setup +13.9 ps (SS) | setup +16.6 ps (SS, flow), hold +1.4 ps (FF, sign-off) | `runs/speed_grade_1100.rst`, section 4 |
| Port budgets outside | query 650, fill and result 500, s_axi 900 ps | met | met | `slack`, `constrained`, `checks-ports` |
| Result pins | east edge, as the ECO revision | M4, y = 103.0 to 139.0 um | the same places, by the floorplan | `checks-floorplan` |
| `clk` insertion and skew across the hierarchy | 595 ps and 100 ps | 477.9 and 61.9 ps | 479.9 and 57.1 ps | `checks-clock` |
| `axi_clk` against `clk` insertion | within 100 ps | +0.4 ps | +5.8 ps | `checks-clock` |
| Static IR drop per rail, VDD / VSS | 1.0% lane, 2.0% top, 3% together | lane 0.13 / 0.13%, top 1.40 / 1.71% | lane 0.14 / 0.14%, top 1.53 / 1.87%, together 1.68 / 2.01% | level runs, `checks-ir` |
| SLVT share | at most 25% of cells at each level and across the block | 0% | lane 10.0%, top 22.0%, block 11.5% | `checks-slvt` |
| Power at TT, workload | recorded | lane 36.12 mW, block 293.40 mW | lane 39.52 mW, block 321.63 mW | level runs |
| Die area | lane 11,600 um2, block 139,500 um2 | 11,554 and 138,998 um2 | 11,554 and 138,998 um2 | `goals` |
| Scan chains | 21, each shifting | 21 chains, 30,502 flops | 21 chains, 30,502 flops | `checks-scan` |
| Line and branch coverage | at least 90% | 100% and 98.9% | 100% and 98.9% | `coverage` |
| Mutants caught, all and control | the command's bars | block 29/30 and 20/20 | block 29/30 and 20/20, lane 29/30 and 19/20 | `mutants` |
| ECO 2's deliberate bugs caught | every one | 3 of 3 | 3 of 3 | `faults` |
| Placed cells | about 214,000 | 187,000 (8 x 20,462 lane, 23,302 top) | 191,091 (8 x 20,966 lane, 23,363 top) | final DEFs |

## Release 1.2

Release 1.2 adds revision ECO 2 of the block, the first functional change
made after the base layers were fixed. It delivers three revisions of the
block. The base and ECO revisions and the lane are those of release 1.1,
rebuilt to the same final DEFs (`eco/release_1.1.sha256`).

| Revision | Contents |
|---|---|
| Base | The block with the result pins on the south edge at the east end, built by `make` from the RTL through synthesis, scan, floorplan, power grid, placement, spare cells, clock tree, routing and the GDS merge |
| ECO | The routed base block with the 74 `result_*` pins moved to the east edge at the end of the spine and only their nets rerouted (`flow/eco.tcl`). Lanes, macros, spare cells, clock tree, cells and outline are those of the base. |
| ECO 2 | The ECO revision with two changes of behaviour (interface definition, section 12): a fill beat with a zero lane mask sets `ERROR.FILL_TARGET`, and `STALL_COUNT` leaves out cycles with dispatch disabled. Ten spare cells of the top are claimed and rewired, and only the 27 changed nets are rerouted, on M2 to M5 (`flow/eco2.tcl`). No cell is added, moved, resized or removed. |

The RTL change is a patch (`eco/nts_eco2.patch`) that `make` applies to
copies of the three files that it touches, so `rtl/` stays as released. The
mapping onto spare gates is the project's own (specification, section 11.1,
and `flow/settings/nts_eco2_mapping.toml`), and the stage claims the nearest
free spare of each kind and writes the claim table `eco/nts_eco2_claims.tsv`.

Release 1.2 is commit `0e13684`. `make signoff` on a clean checkout of that
commit rebuilt all three revisions, the lane, base and ECO blocks to the
final DEFs of release 1.1, and gave SIGNOFF PASS at the release bars of the
sign-off command for the lane and the three blocks in 46 minutes. The proofs
of both ECOs and the project's own checks on all three revisions passed, and
`make views` then built the hand-off views of all three
(`runs/release_1.2.rst`). `signoff/pending` is empty.

![Claimed spare cells of ECO 2](doc/images/nts_eco2_claims.png)

ECO 2's claimed cells in green and its changed wires in orange: the stall
gates in cluster 15 near the dispatch enable register (left) and the fill
gates in clusters 20 and 21 beside the fill port registers (right).

## Targets and results

The table gives each target against its measured figure in each revision.
The lane is the same in all three. The base and ECO figures come from the
whole runs of the sign-off command with `--record` on runs lane-19, block-17
and eco-2 of `runs/runs.csv` (layouts of commit `3b6ff9f`, recorded in
`runs/spare_cells.rst`), and the figures across the hierarchy from `make
checks` and `make checks-eco` on those runs. A clean rebuild of release 1.1
repeated them (`runs/eco2_spare_cells.rst`, section 1). The ECO 2 figures
come from run eco2-1, the whole run of the command with `--record` on the
layout of commit `6713d52`, and from `make checks-eco2` on it
(`runs/eco2_spare_cells.rst`). `make signoff` on the release commit
`0e13684` repeated them (`runs/release_1.2.rst`).

| Target | Limit | Base | ECO | ECO 2 | Source |
|---|---|---|---|---|---|
| MAC columns | 8 to 16 | 16 | 16 | 16 | bench |
| Cycles per texel times columns | at most 80 | 80 (5.000 x 16) | 80 | 80 | bench `workload` |
| Latency beyond the MLP | at most 28 cycles | 17 (57 - 640/16) | 17 | 17 | bench `latency` |
| Credit after a query leaves the queue | at most 3 cycles | 1 (RTL assertion) | 1 | 1 | every bench run |
| Setup at SS with OCV | 0 ps or better | lane +49.2, block +14.2, flat +10.7 ps | block +14.2, flat +9.8 ps | block +13.9, flat +9.7 ps | level runs, `checks-timing` |
| Hold at SS and FF | 0 ps or better | lane +10.1, block +7.0, flat +7.0 ps (FF) | block +7.0, flat +7.0 ps | block +7.0, flat +7.0 ps | level runs, `checks-timing` |
| Fill and result ports | 400 ps outside, 500 ps after the ECO | constrained at 500 ps, met | constrained at 500 ps, met | constrained at 500 ps, met | `slack`, `constrained`, `checks-ports` |
| Result pins | south edge at the east end, east edge after the ECO | south, x = 539.6 to 553.6 um | east, M4, y = 103.0 to 139.0 um | as the ECO | `checks-floorplan` |
| Cells disturbed | ECO at most 500, ECO 2 none | | 0 (74 pins moved, 74 nets rerouted) | 0 (10 spare cells claimed, 27 nets rerouted) | ECO runs, `frozen`, `goals` |
| Layers changed by ECO 2 | power layers and unused signal layers frozen | | | M1 (via pads), V1 to V4, M2 to M5; M6 to M9 and V5 to V8 unchanged | `frozen` |
| Spare cells | about 1 to 3% of a level's cells, every logic cell within 25 um | lane 256 (1.3%), 14.4 um; top 672 (2.9%), 20.7 um | the same | top 662 free, 39 clusters whole | `checks-floorplan` |
| `clk` insertion and skew across the hierarchy | 595 ps and 100 ps | 477.9 and 62.2 ps | 477.9 and 62.2 ps | 477.9 and 61.9 ps | `checks-clock` |
| `axi_clk` against `clk` insertion | within 100 ps | +0.4 ps | +0.4 ps | +0.4 ps | `checks-clock` |
| Static IR drop per rail, VDD / VSS | 1.0% lane, 2.0% top, 3% together | lane 0.13 / 0.13%, top 1.40 / 1.71%, together 1.53 / 1.83% | top 1.40 / 1.71%, together 1.53 / 1.83% | the same | level runs, `checks-ir` |
| Power at TT, workload | recorded | lane 36.12 mW, block 293.40 mW | block 293.39 mW | block 293.40 mW | level runs |
| Die area | lane 11,600 um2, block 139,500 um2 | 11,554 and 138,998 um2 | 138,998 um2 | 138,998 um2 | `goals` |
| SLVT share | at most 25% of cells | 0% | 0% | 0% | `checks-slvt` |
| Scan chains | 21, each shifting | 21 chains, 30,502 flops, no spare flop | the same | the same | `checks-scan`, `checks-floorplan` |
| Line and branch coverage | at least 90% | 100% and 98.9% | the same | 100% and 98.9% | `coverage` |
| Mutants caught, all and control | the command's bars | block 29/30 and 20/20, lane 29/30 and 19/20 | the same RTL | block 29/30 and 20/20 | `mutants` |
| Deliberate bugs of the patch caught | every one | | | 3 of 3 | `faults` |
| Placed cells | about 214,000 | 187,000 (8 x 20,462 lane, 23,302 top) | the same | the same | level runs |
| Partition utilization at the start | 54% | 53.9% | 53.9% | 53.9% | `checks-floorplan` |

The sizing parameter stays at 16 columns, the value nearest the planned cell
count (`runs/lane_first_synthesis.rst`). The design is not padded to the
estimate of 214,000 placed cells.

## Release notes

Changes in release 1.5 from release 1.4 (commit `f8ec88c`):

* Revision B, `nts_lane_b` and `nts_b`: sources in `rtl_b/` with ECO 2's and
  ECO 3's changes written in and an `nts_clock_gate` in front of each SRAM
  macro, enabled by the macro's chip enable; the lane's own clock step
  (`flow/cts_nts_lane_b.tcl`); settings, constraints of both modes, design
  descriptions and sign-off configurations with the specification's locked
  limits and power goals; near spare clusters with more flops and complex
  gates round the queue and the register block; own checks (`make
  checks-b`, the clock gate check of the floorplan and the SRAM gate check of
  the routed netlists, each with bad inputs); proofs (`make revb-proofs`);
  power tables (`make power-b`); hand-off views (`make views-b`); nine
  deliberate bugs in the top's run and two in the lane's. Specification
  section 17, integration notes section 15, design review row B1.
* ECO 3's stage repairs every M4 run under 44 nm that its changed nets (and,
  on `nts_eco3`, ECO 2's nets) make, rerouting only the repaired nets; the
  new checksums of both ECO 3 DEFs are in `eco/eco3_repair.sha256` and the
  release run checks them. The grade's setup and hold shifts at ECO 3 are
  traced (`runs/eco3_drc_repair.rst`).
* `eco/release_1.4.sha256` holds the eight DEFs of release 1.4, equal to
  those of another machine's rebuild of `f8ec88c`; `make signoff` checks the
  six of release 1.3 against it. `eco/release_1.5.sha256` holds the ten of
  release 1.5.
* CI runs the bench's SRAM content checks through the simulator's own
  targets at ECO 3's behaviour and on revision B, revision B's lock, design,
  bench, coverage, mutants, early checks and four-state checks, and the
  self-tests of the new checks. The specification's lock holds the
  testbench, its data and the SRAM models again; they are unchanged.
* The shared spare cell scripts take near clusters; the released levels
  rebuild to the same DEFs.

What is closed in 1.5: both levels of revision B give SIGNOFF PASS at the
release bars with their power goals met (lane 25.99 mW against 28.9, block
212.41 against 234.7), are proved equal to revision B's RTL, and that RTL to
ECO 3's outside the 40 macro clock pins; every SRAM clock pin is driven
through its own gate within 10 um of it, and every access has its gate open
on the routed netlists; the own checks pass on revision B (9 of 9); ECO 3's
window DRC check passes on both grades; and the released levels rebuild to
their manifests. What is open in 1.5: revision B's lane hold is +6.5 ps at
FF and the block's flat hold +4.7 ps, both thinner than the released
levels'; the weight SRAM gate's tap wire runs about 90 um; the near spare
clusters have not been used by an ECO; block mutant 17 is not proved again
on revision B; the whole-block failing case of revision B's RTL proof does
not decide reliably and stays out of the self-tests; the SRAM gate check
does not time the enables and reads the top's lanes from the lane netlist
(`runs/revision_b_lane.rst`, `runs/revision_b_proofs.rst`,
`runs/revision_b_function.rst`).

Changes in release 1.4 from release 1.3 (commit `dc67428`):

* Revision ECO 3 on both grades, `nts_eco3` and `nts_1100_eco3`: `STATUS`
  bits 12:9 read `QUEUE_PEAK`. The RTL patch `eco/nts_eco3.patch` is applied
  after ECO 2's; each grade's stage claims 43 or 44 spare cells of its top,
  four flops among them, with no cell added, moved, resized or removed, and
  joins each claimed flop to a `clk` scan chain.
* The floorplan check reads every claim table of a layout: a claimed flop
  must stand in a chain, on `scan_en` and on the clock tree, and an unclaimed
  spare never in one. CI still holds every spare tied.
* A manifest of all six released DEFs (`eco/release_1.3.sha256`), equal to
  the release 1.3 run on another machine; each ECO 3 stage refuses another
  start, and `make signoff` checks all six.
* The bench works the peak out at the ports under the ECO 3 define and checks
  it at every `STATUS` read, with new cases in the existing runs, and closes
  ECO 2's three listed weaknesses (each seen to fail on a deliberate mutant in
  `tests/cases/eco2_mutant_*.patch`). Four deliberate bugs of ECO 3's patch
  are caught. CI runs the bench at ECO 3's behaviour at both grades' clocks.
* The equivalence tool proves each ECO 3 netlist equal to ECO 3's RTL through
  a checked map of the claimed flops, and equal to its start revision outside
  the changed registers. ECO 2's and the grade's failing cases now decide and
  pass only on NOT-EQUIVALENT.
* The testbench left the specification's lock, which now holds only the
  limits of the four levels; `tb/`, `tests/cases/` and `sim/` are the
  project's own again.

What is closed in 1.4: both ECO 3 levels give SIGNOFF PASS with no cell
disturbed and their frozen layers held, the own checks pass on both (8 of 8
and 9 of 9), both are proved equal to ECO 3's RTL, and the six released
levels rebuild to the manifest. What is open in 1.4: the own DRC check of the
unsampled windows finds one new M4.S.5 fault on each grade (a rule that the
router is not given and the sign-off command does not judge); the grade's
worst setup and hold moved by 3.4 and 0.3 ps with no cause traced; the peak
register holds the earlier cycles' peak rather than the occupancy's next
state; the spine's west end has few spare gates left
(`runs/eco3_queue_peak.rst`, section 10).

Changes in release 1.3 from release 1.2 (commit `0e13684`):

* The 1100 MHz speed grade, `nts_lane_1100` and `nts_1100`, with its
  constraints, settings, sign-off configurations (including the
  specification's locked limits of both levels), design descriptions, own
  checks (`make checks-1100`), proofs (`make grade-proofs`) and hand-off
  views. `make signoff` builds and signs off all six levels, checks the four
  1000 MHz DEFs against `eco/release_1.2.sha256`, and runs every proof and
  own check; CI runs the grade's bench, coverage and early checks.
* Shared flow scripts take a level's own cell sets, top module name, fixed
  core width, east-edge pins, held port buffers, SLVT scan flops by pattern
  and an ECO stage after routing, each only where the level's settings name
  it; the four 1000 MHz layouts rebuild to the same DEFs.
* The locked bench and its data are those of release 1.2, copied in from the
  specification's lock.

What is closed in 1.3: both levels of the grade give SIGNOFF PASS, the
project's own checks pass on the grade (9 of 9), the locked bench passes
unchanged at 909 ps, both routed levels are proved equal to the grade's RTL,
and the 1000 MHz revisions rebuild to release 1.2's DEFs. What is open or
weak in 1.3, beyond the points below: the top's hold at FF is only +1.4 ps
and rests on 160 threshold swaps after routing; the top holds every port
buffer against repair; its SLVT share is 22.0% of a 25% limit; its global
route reserve is 0.10 against 0.15 at 1000 MHz
(`runs/speed_grade_1100.rst`, section 8).

Changes in release 1.2 from release 1.1 (commit `ec86729`):

* Revision ECO 2: a fill beat with a zero lane mask sets
  `ERROR.FILL_TARGET`, and `STALL_COUNT` counts only cycles with dispatch
  enabled, as the driver software asked. The change is an RTL patch and a
  metal-only stage on the ECO revision's routed layout that claims ten spare
  cells of the top, with no cell added, moved, resized or removed.
* A manifest (`eco/release_1.1.sha256`) holds the sha256 of the final DEFs of
  release 1.1. A clean rebuild of `ec86729` at eight threads gave exactly
  those checksums, equal to those of another machine, and the ECO 2 stage
  refuses any other start DEF.
* The bench checks the new behaviours in its errors and enable runs, chosen
  by the bench define `NTS_ECO2`, and the model gains the revision's
  behaviour. Three deliberate bugs of the patch must fail the bench in ECO 2's
  sign-off run. CI runs the bench and coverage on both behaviours.
* The floorplan check reads ECO 2's claim table on its final layout only, and
  still holds every spare cell tied on the other revisions and in CI.
* The equivalence tool proves ECO 2's routed netlist equal to the patched RTL,
  and to the ECO revision on every register but the two that the patch
  changes.
* An own check runs the flow's DRC deck on the windows that ECO 2's changed
  nets cross and no sign-off draw checked, and fails on any marker that ECO 2
  adds there.

Release 1.1 added the tied-off spare cells of both levels: 16 clusters of 16
cells in the lane and 42 in the top, so that every logic cell lies within
25 um of one (specification, section 6.7). Release 1.0 was commit `5f1c22a`.

What is closed, at release 1.5 (commit `c9570d2`):

* All three revisions are signed off at every level, with the locked goals
  on die area. ECO 2 gave SIGNOFF PASS with `frozen` holding base layers,
  placement, ports, pins, pin order, outline and clock tree against the ECO
  revision with no exception, and M6 to M9 and V5 to V8 unchanged. The ECO disturbs no cell, spare cells included, changes only the 74
  result pins and their nets, and is proved equal to the base by the sign-off
  command's `equiv`, `rtl` and `frozen` checks and by the equivalence tool
  (`make eco-equivalence`).
* The spare cells needed no entry in the sign-off configurations.
* `make views` builds the hand-off views of both levels in all three
  revisions (`doc/integration.rst`, section 9).
* Of the 19 DRC windows that ECO 2's changed nets cross, the sign-off
  command's default draw and two further draws (`--seed 1` and `--seed 2`)
  checked 18. The own check above ran the flow's deck on the last one
  (column 7, line 12) and found no marker that ECO 2 adds; it stands in for
  the command there.
* ECO 3 claimed four spare flops on each grade and joined each to a `clk`
  scan chain; the floorplan check holds every claimed flop in its chain, on
  `scan_en` and on the clock tree, and the scan shift simulation shifts all
  21 chains (`runs/eco3_queue_peak.rst`, section 6.3).
* ECO 2's three weak bench cases were closed in release 1.4: a stall count
  one cycle late at both ends of a disabled period, the last cycle in which a
  query may leave after `ENABLE` clears, and a zero-mask beat that writes a
  word are each caught, each seen to fail on a deliberate mutant
  (`tests/cases/eco2_mutant_*.patch`, `runs/eco3_queue_peak.rst`, section 4).
* ECO 3's M4.S.5 faults were repaired in release 1.5: the stage reroutes the
  seven short M4 runs on `nts_eco3` (ECO 2's two markers among them) and two
  on `nts_1100_eco3`, `make eco3-drc-windows` passes on both grades, and both
  give SIGNOFF PASS again with no cell disturbed (`runs/eco3_drc_repair.rst`).
  The grade's setup loss of 3.4 ps at ECO 3 was traced to the port budgets'
  reference register, which moved with the mean clock arrival when ECO 3's
  new wires loaded 69 held clock nets, and its hold shift to new coupling on
  one clock leaf; the repair moves hold by 0.05 ps.
* Revision B meets its power goals (lane 25.99 of 28.9 mW, block 212.41 of
  234.7 mW at TT on the workload) with every SRAM clock pin behind its own
  gate, within 10 um of the pin, and every access with its gate open on the
  routed netlists (`runs/revision_b_power.rst`, `runs/revision_b_proofs.rst`).
* The bench's checks of the SRAM models' contents run in CI through the
  simulator's own targets, at ECO 3's behaviour and on revision B
  (`runs/revision_b_function.rst`).

Known weaknesses, at release 1.5 (commit `c9570d2`):

* Two lane mutants survive the bench (23, `input_valid` not reset, and 101,
  `readout_hidden` stuck at 1). Both differ from the RTL at the lane's own
  ports, and their proofs at the block's ports ended undecided within 40
  minutes, so they are listed, not proved (`runs/mutant_survivors.rst`).
  Block mutant 17 survives and is proved equal to the RTL.
* The sign-off command does not judge the ECO revision's own 500 ps port
  entries, since the included 400 ps entries bind first
  (`runs/eco_result_pins.rst`). `checks-ports` stands in for it.
* ECO 2 adds two markers of rule M4.S.5 (parallel run length of two M4
  wires on adjacent tracks) at (293.3, 130.5) um, in a window that the
  command checked. The command counts that rule as one that stock blocks
  break (2,950 such markers in the ECO revision's drawn windows) and does not
  judge it, so the change breaks no class of rule beyond a stock block's, but
  the markers are new. `nts_eco2` keeps them as released; `nts_eco3`, a new
  set of the same masks, has them repaired since release 1.5.
* The fill fix's setup slack at SS fell from +198.5 to +55.5 ps, since two
  NAND2x1 outputs each run 39 um between clusters 20 and 21. The block's
  worst path is elsewhere.
* ECO 3's repair checks M4 runs between wires of nets only, not against the
  pins or blockages of cells and macros; the deck runs behind it on the
  repaired windows only (`runs/eco3_drc_repair.rst`, section 6).
* The west end of the top's spine has given up most of its spare gates in
  ECO 2 and ECO 3, and chains 16, 17 and 19 reach their claimed flops over
  links of 47 to 245 um on claimed buffers (`runs/eco3_queue_peak.rst`,
  section 10).
* The bench's checks of the SRAM models' contents reach inside the design,
  which the sign-off command refuses in a bench, so they run only in the
  simulator's own targets, which CI runs; their failing case runs on
  revision B only (`make sim-b-sram-selftest`). Until the eight initial credits after a
  reset have all been given, the bench checks the queue peak only against
  bounds, and its last-credit check after `ENABLE` clears assumes that the
  dispatcher takes a query in every cycle in which it can.
* The equivalence proofs of ECO 3 pair the claimed flops by a map written
  from the claim table, and scan mode is not compared against the RTL.
* The deck drops M2 spacing markers on edges of 36 nm or less, so a short
  line-end fault on a changed wire would pass both the command and the own
  window check.
* The proofs of ECO 2 against the RTL join the router's two clones of the
  dispatcher's clock gate into the gate in a copy of the netlist, after a
  structural check of their inputs; that join rests on the check, not on the
  equivalence tool. Scan mode is not compared against the RTL.
* The SRAMs have typical-only views with a 10% derate and no layout, so
  every slack, power and IR figure that involves them is an estimate.
* The kit has no LVS deck: the sign-off command traces the GDS's metal to the
  cells' pins and extracts no device.
* Revision B's hold is thinner than the released levels': +6.5 ps at FF at
  the lane's ports (10.1 ps in the released lane) and +4.7 ps flat at the
  block (`u_regs.gen_counter[2].count[13]` to `scan_out[19]`, 2.3 ps less
  than `nts_eco3`'s) (`runs/revision_b_lane.rst`, section 9;
  `runs/revision_b_top.rst`, section 7).
* The weight SRAM's gate is tapped from leaf 1 of the lane's tree, chosen
  for its arrival, over about 90 um of clock wire across the top of the lane
  (`runs/revision_b_lane.rst`, section 1).
* Revision B's near spare clusters have not been claimed by any change, so
  their gain is a count of cells, not a tried ECO.
* Mutant 17 (in the MLP's layer count) survives on revision B too; it was
  proved equal to the released lane at its ports, and the MLP is unchanged in
  revision B, but at the release commit that proof had not been repeated on
  revision B's lane (proved since, see below;
  `runs/revision_b_function.rst`, section 2).
* The failing case of revision B's whole-block RTL proof with one changed
  register ended NOT-EQUIVALENT in four of ten tries and INCONCLUSIVE in six,
  so it is not in the self-tests; the cut is shown failing at the lane
  (`runs/revision_b_proofs.rst`, sections 3 and 5).
* The SRAM gate check proves that `ce_in` implies the gate's enable over
  every state, reachable or not, and does not time the enables; the top's
  check reads the lane netlist and does not prove that it is the one behind
  the lane abstract. The RTL proofs of revision B leave the 40 macro clock
  pins out by design, and the netlist proofs hold `scan_en` at 0.

What was not run, at release 1.5 (commit `c9570d2`):

* The sign-off DRC runs on a random fifth of each die's windows (290 of the
  block's 1,450, 36 of the lane's 126); no run covered every window.
* The lane is tested where it stands, by the block's testbench, and the
  sign-off command runs the bench only at 16 MAC columns. The fills run was
  run once at eight columns outside it (`runs/mutant_survivors.rst`).
* No gate-level simulation with timing, no power with glitches, and no
  dynamic IR drop were run. Revision B's power was measured at TT on the
  workload only, not at SS or FF, in shift or on another test.
* CI does not run revision B's deliberate bugs (about 5 minutes); they run
  in the whole sign-off run of `nts_b` and `nts_lane_b`.
* The sign-off command's `lock` check is not applicable in a clean checkout,
  which has no copy of the specification's lock beside it; it passes in the
  working tree (`runs/release_1.5.rst`).

Since release 1.5, on main after `c9570d2`, with no change to any layout:

* `make checks-enables` (part of `make checks-b`, now 10 checks) times all
  40 SRAM gate enables of revision B flat: setup at SS +213.8 to +324.1 ps
  and hold at FF +145.0 to +163.7 ps, the same in all eight lanes, on the
  release layouts; it fails on a table with a hold miss and on one with a
  macro without its gate (`runs/revision_b_top.rst`, section 4).
* `make mutant-proofs-b` proves mutant 17 equal to revision B's lane RTL
  from reset (both sides exit 0); its failing case ends NOT-EQUIVALENT
  (`runs/revision_b_function.rst`, section 2).
* CI installs pytest and numpy from the distribution's packages where the
  system's Python refuses pip.
* CI's early sign-off of the block reads the block's detailed-placement DEF,
  so the tap rule and the budgets of the five stitched chain ends at each
  side are judged; it passed every item it judges on a clean clone of
  `24190cd` (`runs/block_early_placed.rst`).
* The interface definition, the specification and the integration notes give
  the N = 8 double weight read against a fill in flight, the late sender's
  bound of 12 cycles, the scan ports' 100 ps budget, and the edges at which
  the counters, the collector entries, weight beats, register reads, credits
  and `ENABLE` after a register reset take effect.
* `signoff/` holds the specification's locked limits of revision C, which has
  no layout.

## Building and testing

The test command is `make test`, which `.ci/run` calls. It runs the model's
tests, the check that the generated cases are current, the bench with
coverage and mutants through the sign-off command, the bench and coverage
again on ECO 2's patched RTL at ECO 2's behaviour, the lane through global
placement and scan stitching with its floorplan checks and equivalence, the
block through detailed placement with its floorplan checks, the early
sign-off of both levels on their placed DEFs (the lane's stitched DEF and the
block's detailed placement, `runs/block_early_placed.rst`), the self-tests of
the project's own checks and of the ECO's change check, and the four-state
reset check.

CI also runs the grade's bench and coverage, its early sign-off (the lane on
its stitched DEF, the block, which CI does not place, on its netlist), the
self-tests of its own checks and the proof of its stitched lane, and the
bench and coverage on ECO 3's patched RTL at ECO 3's behaviour at both
grades' clocks. For revision B it runs the lock, design, bench, coverage,
mutants and early checks of both levels (the lane on its stitched DEF, the
block on its netlist), the four-state checks, and the
self-tests of the clock gate check, the SRAM gate check and ECO 3's short-run
check. The bench's SRAM content checks run in the simulator's own targets at
ECO 3's behaviour and on revision B, with a failing case on revision B. In CI
every spare cell must stay tied.

Outside CI, `make flow-lane` and `make flow-block` build each level to GDS,
`make flow-lane-1100` and `make flow-block-1100` build the grade,
`make flow-eco` makes the ECO revision from the routed base block, `make
flow-eco2` makes ECO 2 from the ECO revision's layout after checking its
checksum, `make flow-eco3` and `make flow-1100-eco3` make ECO 3 from ECO 2's
and the grade's layouts after checking theirs (with the repair of short M4
runs), `make flow-lane-b` and `make flow-block-b` build revision B, and
`make views` builds the hand-off views of both levels in all four revisions,
in both revisions of the grade and in revision B (`doc/integration.rst`,
sections 9, 13, 14 and 15). `make signoff` (or `make -j2 signoff`) builds
all ten levels from a clean checkout, runs the sign-off command at the
release bars on the three lanes and the seven tops, checks the six release
1.3 DEFs against `eco/release_1.4.sha256` and the two ECO 3 DEFs against
`eco/eco3_repair.sha256`, proves the grade's routed levels equal to its RTL,
proves the ECO equal to the base, ECO 2 equal to its patched RTL and to the
ECO revision, each ECO 3 equal to ECO 3's RTL and to its start revision, and
revision B's routed levels equal to its RTL and that RTL equal to ECO 3's
with the equivalence tool (`make revb-proofs`), and runs the project's own
checks on every revision and on the grade (`make checks`, `make checks-eco`,
`make checks-eco2`, `make checks-1100`, `make checks-eco3`,
`make checks-1100-eco3`, `make checks-b`, `checks/README.rst`), revision B's
clock gate checks (`make flow-lane-b-checks flow-block-b-clock-gates`) and
SRAM gate checks (`make checks-sram-gates-top`), and ECO 3's window DRC check
on both grades. `make power-b` gives revision B's power tables from its
sign-off runs. `make eco2-drc-windows` and
`make eco3-drc-windows` run the own DRC check of the windows that the
sign-off draws left out, and `make mutant-proofs` and `make
mutant-proofs-b` repeat the equivalence proofs of the mutant survivors. Every result is rebuilt from the committed
files.

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools listed in `tools/README.rst`, which also says which
tool runs each step. `build/` holds every generated file.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface definition, design review record, integration notes, layout pictures |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `rtl_b/` | the files of revision B that differ from `rtl/`: ECO 2 and ECO 3 written in, the SRAM clock gates |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model in Python and its tests |
| `tb/` | self-checking block testbench and the four-state reset check |
| `tests/` | generator of the test cases and the cases it writes |
| `constraints/` | SDC of each level in the functional and scan shift modes |
| `eco/` | the RTL patches of ECO 2 and ECO 3, their claim tables, and the manifests of the DEFs of releases 1.1 to 1.5 and of ECO 3's repair |
| `flow/` | layout stages, floorplan, pin, power grid and scan scripts, the ECO stages, GDS merge and hand-off views, settings by level |
| `tools/` | tool-specific make rules, synthesis script and tool notes |
| `signoff/` | sign-off configurations of all ten levels and the specification's locked limits, with those of revision C (`nts_c`, the compact block), which has no layout yet |
| `runs/` | table of layout runs and a record of each run that decided something |
