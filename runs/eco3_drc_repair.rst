==========================================
ECO 3: repair of short M4 runs, both grades
==========================================

1. Faults
=========

The kit's deck asks for at least 44 nm of parallel run between two M4
wires on adjacent tracks (rule M4.S.5). The technology LEF has no minimum
run, so the router takes any run beside a wire 24 nm away as legal, and the
sign-off command counts M4.S.5 among the rules that stock blocks break and
does not judge it. ``make eco3-drc-windows`` on the layouts of release 1.4
found one such fault on each grade in window 6,13 at cluster 15 (ECO 3
record, section 8), and ECO 2 had left one more at (293.3, 130.5) um on the
1000 MHz grade (ECO 2 record, section 8).

The window check looks only at windows that the sign-off run did not draw.
The new run check of the stage (section 2) read every M4 shape of the
release 1.4 DEFs and found more faults on ECO 3's nets in drawn windows,
each of which the sign-off run of release 1.4 had marked and not judged. The
faults are listed below with their geometry, from run eco3-repair-1 and
g1100-eco3-repair-1 (lower net on the lower track).

.. list-table:: Runs under 44 nm on M4 in the layouts of release 1.4
   :header-rows: 1

   * - Level
     - Place (um)
     - Run
     - Lower net
     - Upper net
     - Geometry
   * - ``nts_eco3``
     - 68.856, 131.352
     - 1 nm
     - ``spare_15_tielo_1_net``
     - ``net10824``
     - end patch beside a patched via pad
   * - ``nts_eco3``
     - 31.957, 110.472
     - 1 nm
     - ``spare_00_tielo_0_net``
     - ``before_n_2``
     - end patch beside a VIA34 pad
   * - ``nts_eco3``
     - 29.113, 130.920
     - 1 nm
     - ``before_n_3``
     - ``either_n_3``
     - end patch beside a VIA34 pad
   * - ``nts_eco3``
     - 30.553, 131.064
     - 1 nm
     - ``spare_14_tielo_0_net``
     - ``before_n_1``
     - end patch beside a VIA34 pad
   * - ``nts_eco3``
     - 51.253, 110.472
     - 4 nm
     - ``copy_2``
     - ``_04640_``
     - VIA45 pad beside a VIA34 pad
   * - ``nts_eco3``
     - 37.609, 110.472
     - 10 nm
     - ``both_2``
     - ``before_n_2``
     - VIA34 pad beside a VIA45 pad
   * - ``nts_eco3``
     - 293.281, 130.536
     - 34 nm
     - ``fill_pair_3`` (ECO 2)
     - ``net7136``
     - VIA45 pad beside a VIA34 pad
   * - ``nts_1100_eco3``
     - 68.893, 131.064
     - 22 nm
     - ``_03657_``
     - ``field_n_3``
     - VIA45 pad beside a VIA34 pad
   * - ``nts_1100_eco3``
     - 43.693, 110.760
     - 22 nm
     - ``take_n_1``
     - ``net24839``
     - VIA45 pad beside a VIA34 pad

Two geometries cause them. In four places the router put a patch of 45 to
49 nm on the end of a wire beyond its via, and the patch reaches 1 nm past
the end of a pad on the next track: at cluster 15 the rerouted tie net
``spare_15_tielo_1_net`` climbs to M4 at x = 68.913 um and its patch runs to
68.856 um, beside the patched pad of ``net10824`` that ends at 68.857 um. In
the other five places a wire ends in a VIA45 pad (46 nm long) beside a wire
that starts in a VIA34 pad (40 nm long) on the next track, and the two pads
overlap by 4 to 34 nm. Both are legal under the LEF's M4 rules, which ask
for 24 nm of spacing at any run and for corner spacing only where the shapes
do not overlap. Every place touches a net that ECO 3 routed, apart from
ECO 2's ``fill_pair_3``.

The deck's markers at these places in the sign-off runs of release 1.4 are
the same, to the nm (for example
``M4.S.5 293.281 130.536 293.315 130.536`` and ``M4.S.5 43.693 110.76 43.715 110.76``).


2. Repair
=========

The rule cannot be given to the router: LEF has no minimum parallel run,
and the released layouts break M4.S.5 in 2,950 places in the drawn windows
of ``nts_eco3`` alone, which a router check of that rule would count against
the held wires. The ECO 3 stage (``flow/eco3.tcl``) therefore checks its own
result and reroutes what breaks the rule:

* After the detailed route of the changed nets, the stage writes the DEF and
  runs ``flow/parallel_runs.py``, which merges every net's M4 shapes per
  track as the deck does and lists each run shorter than 44 nm between
  facing edges closer than 25 nm that touches a changed net. On
  ``nts_eco3`` it also checks ECO 2's changed nets, since ECO 3 is a new set
  of the same masks.
* At each run the shorter of the checked nets is rerouted. A blockage covers
  its own M4 track over the run and one track pitch (48 nm) to either side,
  so that its wire there either ends beyond the tip spacing of the other
  shape or takes another track or layer.
* The rerouted nets go through the incremental global route and a detailed
  route of their own, with every other routed net held as in the first
  route. The blockages are then removed, and the check runs again. The
  stage gives up after three rounds (``run_repair_rounds``).

A first try (run eco3-repair-1) blocked 88 nm to either side. Its repair
route left two markers between the blockage and the held pad of
``net12834`` near ``fill_pair_3`` (corner and end-of-line spacing), which
went with the blockage, but it did not close. One pitch (eco3-repair-2)
routed without a marker. In every kept run one round mended all runs, and
the second check found none::

    eco3: run of 1 nm at (68.856, 131.3520) between spare_15_tielo_1_net and net10824, spare_15_tielo_1_net rerouted off M4 from 68.808 to 68.905 um
    eco3: run of 34 nm at (293.281, 130.5360) between fill_pair_3 and net7136, fill_pair_3 rerouted off M4 from 293.233 to 293.363 um
    eco3: 0 short runs on M4 at round 2
    eco3: 7 nets rerouted for 7 short runs on M4: both_2 copy_2 either_n_3 fill_pair_3 spare_00_tielo_0_net spare_14_tielo_0_net spare_15_tielo_1_net
    eco3: run of 22 nm at (68.893, 131.0640) between _03657_ and field_n_3, field_n_3 rerouted off M4 from 68.845 to 68.963 um
    eco3: 2 nets rerouted for 2 short runs on M4: field_n_3 take_n_1

The first route is unchanged, so every other net keeps the wire of release
1.4. The change check of the stage is now ``flow/eco3_changes.py``, ECO 2's
rules with the stage's list of repaired nets, which may be rerouted while
their connections stay. The claim tables, chain tables and routed netlists
are equal to those of release 1.4.

The stage was run at 4 and at 8 threads on commit ``ef76f5d`` (runs
eco3-repair-4 and eco3-repair-5, g1100-eco3-repair-3 and
g1100-eco3-repair-4), and each pair of final DEFs was equal. So were the
runs at 8 threads of the working tree just before that commit (eco3-repair-3
and g1100-eco3-repair-2), whose stage differed only in the order of two
lines and in the report of the runs found.


3. Before and after
===================

The table compares the layouts of release 1.4 (sign-off runs eco3-signoff-1
and g1100-eco3-signoff-1) with the repaired layouts of commit ``ef76f5d``
(sign-off runs eco3-repair-signoff-1 and g1100-eco3-repair-signoff-1, stage
runs eco3-repair-4 and g1100-eco3-repair-3).

.. list-table:: Repair of the short M4 runs
   :header-rows: 1

   * - Figure
     - ``nts_eco3`` before
     - ``nts_eco3`` after
     - ``nts_1100_eco3`` before
     - ``nts_1100_eco3`` after
   * - New faults, ``make eco3-drc-windows``
     - 1 (2 markers, 6,13)
     - 0 of 21 windows
     - 1 (2 markers, 6,13)
     - 0 of 32 windows
   * - Runs under 44 nm, ``make eco3-runs``
     - 7
     - 0
     - 2
     - 0
   * - New markers, ``make eco3-drc-repair``
     - not run
     - 0 in 6 windows
     - not run
     - 0 in 2 windows
   * - M4.S.5 markers in the drawn windows
     - 2,962
     - 2,950
     - 2,689
     - 2,687
   * - All markers in the drawn windows
     - 355,175
     - 355,163
     - 350,356
     - 350,354
   * - Setup at SS (sign-off)
     - +13.8 ps
     - +13.8 ps
     - +10.8 ps
     - +10.8 ps
   * - Hold at FF (sign-off)
     - +7.0 ps
     - +7.0 ps
     - +1.155 ps
     - +1.108 ps
   * - Wire length (sign-off)
     - 362,180.7 um
     - 362,180.2 um
     - 374,125.5 um
     - 374,125.3 um
   * - Power at TT (sign-off)
     - 293.398 mW
     - 293.398 mW
     - 321.636 mW
     - 321.636 mW
   * - Nets rerouted against the start
     - 74
     - 75
     - 78
     - 78
   * - Nets rerouted against release 1.4
     - 
     - 7
     - 
     - 2
   * - Cells disturbed
     - 0
     - 0
     - 0
     - 0

The drawn windows are the same 290 in both runs of each level, and the only
markers that went are those of the repaired runs. The 2,950 M4.S.5 markers
left on ``nts_eco3`` equal the count of the ECO revision's drawn windows
(ECO 2 record, section 8).

The final DEFs and their checksums are given below, the new ones in full in
``eco/eco3_repair.sha256``.

.. list-table:: Final DEFs
   :header-rows: 1

   * - Level
     - Release 1.4
     - Repaired
   * - ``nts_eco3``
     - ``283bcf8da1a848bb3f8839106269398bd60f50fc46ef7fccbad9225b855d2882``
     - ``4fa28215c079eef2dc070df36569d123dbcbe380d65f584bee969eb172c0a9e1``
   * - ``nts_1100_eco3``
     - ``94ad0909642db627c4a48cdcb976fe6a8da73f09ff9f9aae24ca78726f3f1586``
     - ``7437d6583b35de07c4bb896b29f4d6e0bc950abda17e2988176a267e9fd09a22``

Between the DEFs of release 1.4 and the repaired ones only the repaired nets
differ (``flow/eco3_changes.py`` and ``flow/eco2_changes.py`` on the two
DEFs). Their wire before and after is listed below; the layers are those
whose shapes changed.

.. list-table:: Repaired nets against release 1.4
   :header-rows: 1

   * - Level
     - Net
     - Wire (um)
     - Layers
   * - ``nts_eco3``
     - ``both_2``
     - 37.884 to 38.328
     - M2 to M5, V2 to V4
   * - ``nts_eco3``
     - ``copy_2``
     - 41.958 to 41.547
     - M2 to M5, V2 to V4
   * - ``nts_eco3``
     - ``either_n_3``
     - 22.590 to 22.770
     - M2 to M5, V2 to V4
   * - ``nts_eco3``
     - ``fill_pair_3`` (ECO 2)
     - 41.124 to 40.416
     - M2 to M5, V1 to V4
   * - ``nts_eco3``
     - ``spare_00_tielo_0_net``
     - 3.684 to 3.654
     - M2 to M4, V2, V3
   * - ``nts_eco3``
     - ``spare_14_tielo_0_net``
     - 3.756 to 3.654
     - M2 to M4, V1 to V3
   * - ``nts_eco3``
     - ``spare_15_tielo_1_net``
     - 4.332 to 4.413
     - M3, M4, V3
   * - ``nts_1100_eco3``
     - ``field_n_3``
     - 3.564 to 3.348
     - M2 to M4, V2, V3
   * - ``nts_1100_eco3``
     - ``take_n_1``
     - 40.866 to 40.932
     - M2 to M5, V2 to V4

In sum the wire of ``nts_eco3`` went from 155.328 to 154.782 um and that of
``nts_1100_eco3`` from 44.430 to 44.280 um, with no change on M1 wire or on M6
and up. The changed layers are M2 to M5 and V1 to V4 (``nts_eco3``) and M2
to M5 and V2 to V4 (``nts_1100_eco3``), in 16 and 7 windows of 10 um.


4. Sign-off and checks
======================

Both levels were signed off by whole runs with ``--record`` on the repaired
layouts, through the slot script, into ``build/signoff-runs/nts_eco3`` and
``nts_1100_eco3`` (runs eco3-repair-signoff-1 and
g1100-eco3-repair-signoff-1, whose rows of ``runs/signoff.csv`` are commit
``73da34f``)::

    PASS  frozen       15 of 15 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS nts_eco3: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS nts_1100_eco3: 31 passed; not applicable: antenna, rebuilt, record

The project's own checks passed on the repaired layouts: ``make
checks-eco3`` 8 of 8 (flat setup +10.1 ps, hold +7.0 ps) and ``make
checks-1100-eco3`` 9 of 9 (flat setup +8.6 ps, hold +10.4 ps), ``make
flow-eco3-checks`` (floorplan and scan rules hold on both) and ``make
flow-eco3-selftest``. ``make eco3-proofs`` passed on the stamps of release
1.4's proofs, because the routed netlists are byte-equal to those of release
1.4. ``make eco3-proofs-selftest`` ran again and each failing case failed as
it must. ``make manifest-check`` found the six DEFs of release 1.3 equal to
their manifest (``OK`` for each).

Each new check was seen to fail on a bad input::

    make eco3-runs-selftest          68.8930 68.9150 ... 22 _03657_ field_n_3 (tests/cases/eco3_short_runs.def)
    make eco3-drc-repair-selftest    NEW 6,13 M4.S.5 at (68.8930 131.0640 68.9150 131.0640)
    make eco3-changes-selftest       FAIL 1 nets rerouted whose connections did not change, first fill_pair_3
    make eco3-repair-check-selftest  ... is not build/flow/nts_eco3/final.def of the repair (sha256 4c1a6afe..., manifest 4fa28215...)

``make eco3-repair-check`` compares both final DEFs with
``eco/eco3_repair.sha256``. It and ``make eco3-runs`` are prerequisites of
``signoff-eco3`` and ``signoff-1100-eco3`` (commit ``c6da58a``), so ``make
signoff`` stops there if a rebuild drifts from this record.


5. Timing of the grade against its start
========================================

On ``nts_1100_eco3`` the worst setup path lost 3.4 ps and the worst hold at
FF moved from ``query_data[54]`` to ``query_data[25]`` in release 1.4. Both
were traced in the path reports of the sign-off runs, side by side, at the
same corner and on the runs' own extraction: nts_1100-slack (a run with
``--only slack,power,parasitics`` on the released ``nts_1100``) for the start
and g1100-eco3-signoff-1 for release 1.4. The
capacitance of each net came from the runs' SPEF files
(``flow/coupling_changes.py``).

5.1 Setup, ``fill_tvalid`` to the fill port's clock gate
--------------------------------------------------------

Every arc of the data path and of the capture clock is equal in both
reports, to their 0.1 ps. Only the register whose clock arrival marks the start of the port
budget moved. The sign-off constraints take the register at the mean clock
arrival of ``clk`` (``at_mean_arrival``) for it, and that register changed::

    start     0.4432 ^ u_collect.result_data[63]$_DFF_PP_/CLK        0.9432 ^ input external delay
    ECO 3     0.4466 ^ u_collect.gen_entry[4].stored_data[61]$_DFF_P_/CLK   0.9466 ^ input external delay
    start     1.1023   data arrival time   0.0142 slack (MET)
    ECO 3     1.1058   data arrival time   0.0108 slack (MET)

The mean arrival moved because ECO 3's new wires changed the capacitance of
69 held clock nets at SS, by up to +1.38 fF on
``clknet_2_1__f_clk_0_registers_out`` and +0.80 fF on
``clknet_leaf_1__02947_``. No wire of ``clk``'s tree changed. The cause is
therefore the coupling of new wires to held clock nets, seen through the
budget's reference register. The repair leaves it as it was: the path
report of g1100-eco3-repair-signoff-1 equals that of release 1.4, line for
line.

5.2 Hold at FF, the query inputs
--------------------------------

Three changes meet at the two query inputs, which share the clock leaf
``clknet_leaf_6_clk_0_registers_out``:

* The leaf, a held net, gained 0.65 fF (5.45 to 6.10 fF) from new wires
  beside it: ``before_1`` +0.38, ``greater_n_2`` +0.33, ``_03614_`` +0.28,
  ``before_n_1`` +0.08 and ``take_n_1`` +0.05 fF. Both flops are clocked
  0.4 ps later with a slower edge, and their hold time rose by 0.3 ps.
* The budget's reference register moved 0.2 ps later, as in section 5.1.
* The input net ``query_data_54_buffered16053``, also held, gained 0.87 fF
  of coupling to the new wires ``copy_2`` (+0.79 fF) and ``read_10``
  (+0.55 fF), less what it lost to ``net22030``. Its data arrive 0.9 ps
  later, which adds to the hold slack of ``query_data[54]``.

The excerpts below are from the start (s) and from release 1.4 (r)::

    s  13   12.4663    0.0147    0.0232    0.2544 ^ clkbuf_leaf_6_clk_0_registers_out/Y
    r  13   13.1187    0.0153    0.0234    0.2546 ^ clkbuf_leaf_6_clk_0_registers_out/Y
    s                                      0.0046    0.2684   library hold time       query_data[25]
    r                                      0.0049    0.2690   library hold time
    s   1    4.0081    0.0117    0.0189    0.2688 v query_data_54_input16053/Y
    r   1    4.8772    0.0134    0.0193    0.2694 v query_data_54_input16053/Y
    s  query_data[54] +1.4 ps, query_data[25] +1.6 ps
    r  query_data[54] +1.8 ps, query_data[25] +1.2 ps

The cause is the coupling of new wires to two held nets. The repair moved
it by 0.05 ps: rerouted ``take_n_1`` now couples 0.17 fF to the clock leaf
(0.05 fF before), and ``query_data[25]`` has +1.108 ps of hold at FF where
release 1.4 had +1.155 ps. The 1000 MHz grade kept its figures.


6. Not checked
==============

* The run check reads the wires and vias of nets only, not the pins or
  blockages of cells and macros. The deck runs behind it on the repaired
  windows.
* The 2,950 and 2,687 M4.S.5 markers between held wires in the drawn windows
  are the released layouts' own and were left.
* The own deck ran only on windows that changed or repaired nets cross, or
  that hold a repaired run. The ECO 2 record notes that the deck misses
  short line-end spacing faults.
* The proofs were not run again, since the netlists did not change. Their
  self-tests were.
* How the sign-off constraints choose the register at the mean arrival was
  not examined. Section 5.1 rests on the two path reports and the
  extraction.
* ``make manifest-check`` and the other targets here were run with the
  stages of the released levels held back (``make -o``), because the stamps
  of the spares stages of ``nts``, ``nts_lane_1100`` and ``nts_1100`` are out
  of date against the spare scripts as changed for revision B. The six DEFs
  themselves were compared, and no released stage ran.
