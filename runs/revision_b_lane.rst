==========================================
Revision B lane, gated SRAM clocks
==========================================

``nts_lane_b`` is the lane of revision B: the released lane with each of its
five SRAM macros clocked through an ``nts_clock_gate`` of its own, whose
enable is the macro's chip enable and whose test enable is ``scan_en``
(``rtl_b/nts_sram_latent.sv``, ``rtl_b/nts_sram_weight.sv``). It is built
from synthesis to GDS in the 1000 MHz lane's outline, macro places and pins,
with fresh spare cells to the scheme of release 1.1, RVT and LVT cells only,
and its own clock step (``flow/cts_nts_lane_b.tcl``). This record covers the
runs lane-b-1 to lane-b-5 of ``runs/runs.csv``. The signed-off layout is run
lane-b-4, built with the files of commit ``0e50214`` and rebuilt at
``384bcde`` (settings of the gate check added) to the same final DEF, whose
sha256 begins ``0b2ae318``. Its sign-off ran at ``96892d3``. The released
lane's figures come from run lane-19, whose final DEF the release 1.4 run
rebuilt to the checksum of ``eco/release_1.4.sha256`` (commit ``f8ec88c``),
and from that run's sign-off report.


1. Clock step
=============

The tree builder leaves a net of one sink alone, so a gate that drives one
SRAM pin would get no buffer, and the released lane's step hangs every SRAM
pin on an ungated tap, which would leave the gates driving nothing. The
lane's own step therefore works as follows.

1. Each SRAM clock pin is traced to the gate that drives it, and the gate's
   clock pin is taken off the clock net. The stage stops if a pin is not
   driven by a clock gate.
2. The register tree is built as in the released lane (LVT buffers, 30 ps
   skew bound, clusters of 24 within 40 um).
3. A ``BUFx12f`` is placed 1.5 um outside each macro's halo in front of its
   clock pin, driven from the gate's output, and the gate is placed 1.5 um
   beyond the buffer. Legal placement then moves both at most a few
   microns.
4. Each gate's clock pin is tapped from the net of the ungated tree that
   brings its SRAM pin nearest the registers' mean arrival at SS. The taps
   are ranked by a first guess (tap arrival, 45 ps for the gate, 30 ps for
   the buffer, 0.4 ps per um of wire), and the best six are timed.

The step printed the following for run lane-b-4::

    cts: 5 SRAM gates taken off the tree
    cts: registers' mean arrival 246.8 ps at SS, 36 ungated tree nets to tap
    cts: g_latent\[0\].u_bank.u_gate.u_icg clocked from clknet_leaf_5_clk, gate at 165.6 ps, g_latent\[0\].u_bank.u_ram at 238.9 ps
    cts: u_weight.u_gate.u_icg clocked from clknet_leaf_1_clk, gate at 159.2 ps, u_weight.u_ram at 239.8 ps

The chosen taps are the two leaves of the tree that clock the lane's other
clock gates, because they arrive about 75 ps before the register leaves,
which is the gate's and the buffer's delay. Leaf 5 clocks the four latent
gates and leaf 1 the weight gate, whose input wire runs about 90 um across
the top of the lane (``doc/images/nts_lane_b_gates.png``).


2. Enables
==========

Every enable met its check at placement with ideal clocks, by far more than
the 70 ps that the gate's earlier clock takes from it, so no enable was
formed a cycle early and ``rtl_b/`` is unchanged. The setup slack at SS of
each gate's ``ENA`` pin (the lane's five; the block's 40, timed flat, are in
the top's record, section 4) and of the macro's ``ce_in`` is
given below in ps, from ``make flow-lane-b-sram-clocks-placed`` and ``make
flow-lane-b-sram-clocks`` (``flow/sram_clocks.tcl``) on run lane-b-4. The
hold slack of ``ENA`` is at FF.

.. list-table:: Enable slack of the SRAM gates (ps)
   :header-rows: 1

   * - SRAM
     - ENA setup, placed
     - ENA setup, tree
     - ENA setup, routed
     - ce_in setup, routed
     - ENA hold FF, routed
   * - ``g_latent[0]``
     - +413.3
     - +309.2
     - +304.8
     - +411.3
     - +149.8
   * - ``g_latent[1]``
     - +397.6
     - +292.5
     - +301.1
     - +406.6
     - +155.7
   * - ``g_latent[2]``
     - +405.8
     - +322.7
     - +316.4
     - +421.5
     - +148.1
   * - ``g_latent[3]``
     - +406.3
     - +306.7
     - +315.6
     - +408.8
     - +157.0
   * - ``u_weight``
     - +311.6
     - +174.5
     - +203.7
     - +304.8
     - +166.7

The routed figures are extracted. Each enable gives up about 100 ps against
its macro's ``ce_in``, of which about 75 ps is the gate's clock pin standing
ahead of the SRAM pin. The rest lies in the gate's own setup and in the
enable's wire to the gate.


3. Clock arrival
================

The clock arrival at SS at each gate's clock pin and at each SRAM pin, with
the SRAM pin's offset from the registers' mean, is given below for the
routed lanes (extracted). The released lane has no SRAM gate.

.. list-table:: Clock arrival at SS, routed (ps)
   :header-rows: 1

   * - SRAM
     - ``nts_lane`` pin
     - offset
     - ``nts_lane_b`` gate
     - ``nts_lane_b`` pin
     - offset
   * - ``g_latent[0]``
     - 240.3
     - -3.2
     - 166.1
     - 241.1
     - +0.5
   * - ``g_latent[1]``
     - 238.8
     - -4.6
     - 164.1
     - 238.7
     - -1.8
   * - ``g_latent[2]``
     - 246.2
     - +2.7
     - 165.7
     - 242.4
     - +1.8
   * - ``g_latent[3]``
     - 239.1
     - -4.4
     - 165.2
     - 238.8
     - -1.8
   * - ``u_weight``
     - 238.3
     - -5.2
     - 148.5
     - 226.1
     - -14.5
   * - registers' mean
     - 243.5
     -
     -
     - 240.6
     -

The lane's own insertion and skew over the registers and the five SRAM pins
are given below. The flow's figures are from ``flow/sram_clocks.tcl``, and
the sign-off figures from the ``clocks`` check, which counts the registers
alone. Insertion and skew across the hierarchy are measured flat at the top.

.. list-table:: Insertion and skew of the lane at SS (ps)
   :header-rows: 1

   * - Figure
     - ``nts_lane``
     - ``nts_lane_b``
   * - Earliest to latest sink, SRAM pins included (flow)
     - 231.0 to 259.6
     - 225.9 to 263.5
   * - Skew over those sinks (flow)
     - 28.6
     - 37.5
   * - Mean register arrival (sign-off)
     - 242.7
     - 239.7
   * - Skew (sign-off)
     - 27.6
     - 38.1
   * - Largest clock pin slew at TT (sign-off)
     - 30.2
     - 26.1


4. Hold at the SRAM inputs
==========================

The worst hold slack at FF over the data, address and enable inputs of each
macro, routed and extracted, is given below. The SRAM pins stand where they
stood in the released lane against the registers, so their hold is about the
same, and no input needs the 75 ps of extra hold delay that a gate driving
its pin directly would have cost.

.. list-table:: Hold at FF at the SRAM inputs (ps)
   :header-rows: 1

   * - SRAM
     - ``nts_lane``
     - ``nts_lane_b``
   * - ``g_latent[0]``
     - +24.5
     - +25.7
   * - ``g_latent[1]``
     - +30.2
     - +22.8
   * - ``g_latent[2]``
     - +25.6
     - +22.8
   * - ``g_latent[3]``
     - +25.7
     - +25.8
   * - ``u_weight``
     - +24.6
     - +47.1


5. Power
========

The power at TT on the workload, from the sign-off command's power check, is
given below by group. The macros' group holds the fixed 3 and 6 mW per macro
of the specification (18 mW) and each macro's Liberty power.

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - ``nts_lane``
     - ``nts_lane_b``
   * - Macros
     - 32.15
     - 22.08
   * - Clock network
     - 0.90
     - 0.77
   * - Sequential
     - 1.47
     - 1.48
   * - Combinational
     - 1.60
     - 1.66
   * - Total (internal 15.66 and 5.56, switching 1.81 and 1.78, leakage 0.65
       and 0.65)
     - 36.12
     - 25.99
   * - Energy over the 3,785 ns workload (nJ)
     - 136.7
     - 98.4

The Liberty power of each macro is given below, without the fixed share. A
macro's clock pin is charged 1.345 pJ on each edge, so the gated macros draw
it only in the cycles that open their gate.

.. list-table:: Liberty power of each macro (mW)
   :header-rows: 1

   * - Macro
     - ``nts_lane``
     - ``nts_lane_b``
   * - ``g_latent[0]``
     - 2.825
     - 0.531
   * - ``g_latent[1]``
     - 2.824
     - 0.529
   * - ``g_latent[2]``
     - 2.824
     - 0.487
   * - ``g_latent[3]``
     - 2.823
     - 0.485
   * - ``u_weight``
     - 2.857
     - 2.052
   * - Five gates and five SRAM clock buffers
     - 0.092 (buffers)
     - 0.028

The lane draws 25.99 mW against the goal of 28.9 mW, near the plan's
estimate of 26 mW. By the clock pins' share of the macros' internal power,
the latent banks are clocked in about one cycle in seven of the workload and
the weight SRAM in seven cycles in ten.


6. Cells, area and wires
========================

The cells of the routed lanes are given below by kind, counted from the final
DEFs. The sign-off figures are those of the command.

.. list-table:: Cells of the routed lane
   :header-rows: 1

   * - Kind
     - ``nts_lane``
     - ``nts_lane_b``
   * - Flops
     - 3,516
     - 3,516
   * - Logic gates
     - 11,021
     - 11,096
   * - Buffers and inverters of synthesis and repair
     - 4,261
     - 4,317
   * - Hold buffers
     - 1,096
     - 1,653
   * - Clock buffers
     - 284
     - 311
   * - Clock gates
     - 28
     - 33
   * - Spare cells (16 clusters)
     - 256
     - 256
   * - Placed cells (sign-off)
     - 20,462
     - 21,182
   * - Cell area (um2, sign-off)
     - 3,183.9
     - 3,250.7
   * - Utilization of standard cells and macros (sign-off)
     - 72.5%
     - 73.3%
   * - Die (um2)
     - 11,553.9
     - 11,553.9
   * - Wire length (um, sign-off)
     - 149,379
     - 149,319
   * - Vias (sign-off)
     - 208,423
     - 210,122

Most of the 557 further hold buffers stand on scan links in the MAC array
(``u_mlp.g_slot``, ``u_mlp.readout``), whose chains run between registers
behind different row gates, about 30 ps apart at FF. The links into SI that
need a hold buffer rose from 544 to 738.


7. Runs
=======

The runs are listed below. The first placement had no overflow in its probe,
but after the tree and hold repair the global route overflowed one gcell
edge by one track, at x = 76 um and y = 43.5 um, just east of the route
corridor between banks 2 and 3, where the fill data to the weight SRAM and
bank 3 and the MAC array's local nets meet the clock trunk::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    route: 1 tracks over capacity, see build/flow/nts_lane_b/reports/route_congestion.txt

The corridor at 20% density, which had cleared the 1100 MHz lane, pushed the
cells to its ends and gave 20 tracks over. A global route reserve of 0.12 in
place of 0.15 left the same track over. A corridor 16 um tall in place of
14 um closed the route (lane-b-4). Hold at FF then stood at +6.5 ps in
sign-off against +10.1 ps in the released lane, so a hold margin of 15 ps
in the tree and route stages was tried (lane-b-5, built in a folder of its
own). Global route then read +11.2 ps, and the routed lane +5.4 ps at FF in
the flow against +7.8 ps with 10 ps, so the margin stays at 10 ps.

.. list-table:: Runs of the lane
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Overflow
     - Markers
     - Setup (ps)
     - Hold (ps)
   * - lane-b-1
     - first layout, released settings with the lane's core width
     - global route
     - 1
     - not routed
     - +32.6 (tree)
     - +10.0 (tree)
   * - lane-b-2
     - corridor at 20% density
     - global route
     - 20
     - not routed
     - +30.3 (tree)
     - +10.0 (tree)
   * - lane-b-3
     - global route reserve 0.12
     - global route
     - 1
     - not routed
     - +32.6 (tree)
     - +10.0 (tree)
   * - lane-b-4
     - corridor 16 um tall
     - GDS
     - 0
     - 0
     - +43.5 (sign-off)
     - +6.5 (sign-off, FF)
   * - lane-b-5
     - hold margin 15 ps in the tree and route stages
     - GDS
     - 0
     - 0
     - +38.3 (flow, extracted)
     - +5.4 (flow, FF)

Run lane-b-4 reached GDS in 52 s at 8 threads. Runs lane-b-2, lane-b-3 and
lane-b-5 were built in folders of their own and are not kept. The tree
figures of lane-b-1 to lane-b-3 are the flow's at SS and FF with estimated
wires.


8. Sign-off
===========

``signoff run signoff/nts_lane_b.toml --record --out
build/signoff-runs/nts_lane_b`` on run lane-b-4 ended as below, and wrote
the lane's 15 figures to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 208 s
    PASS  clocks       10 of 10 items passed, 506 s
    PASS  power        3 of 3 items passed, 683 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  faults       2 of 2 items passed, 107 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=3250.7 wire_length_um=1.4932e+05 power_mw=25.992
        period_ns=1 setup_slack_ns=0.043491 hold_slack_ns=0.006503 ...
    SIGNOFF PASS nts_lane_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

A whole run at the release bars, ``signoff run signoff/nts_lane_b.toml
--release --out build/signoff-runs/nts_lane_b-release``, on the same layout
and commit ended::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nts_lane_b: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ``faults`` check ran the two deliberate bugs of the gates' enables (the
latent gate without the fill's write term, the weight gate a cycle late),
and the bench caught both. The ``drc`` check drew 36 of the die's 126
windows, and the ``rtl`` check rests 693 of 10,934 compare points on random
cycles, as the command notes.

The project's own checks ran on the same layout. ``make flow-lane-b-checks``
passed the constraints in both modes, the macros, supplies, floorplan and
chain rules after stitching, and the clock gate rules on the routed lane
(``flow/check_clock_gates.py``: each gate 4.4 to 5.0 um and each buffer
2.5 um from its macro's clock pin). ``make flow-lane-b-check-selftest``
showed the gate check failing on a lane with bank 2's pin on an ungated tap,
on one with the weight gate moved 30 um away, and on a top whose lane is the
first of these, and passing the cut of the routed lane. ``signoff run
signoff/nts_lane_b.toml --early`` on the stitched DEF passed. Run by hand
on the released lane's final DEF, the gate check names all five SRAM pins as
on ungated taps, 6 or 7 buffers from the clock port.


9. Not checked
==============

* The SRAM timing rests on the macros' typical views with a 10% derate, and
  their power on Liberty and the fixed shares, so those figures are
  estimates.
* Insertion, skew and timing across the hierarchy, with the SRAM pins behind
  their gates, are measured flat at the top and are not given here.
* Hold at FF is 6.5 ps at the lane's ports (``lane_fill_data`` into the fill
  registers) and 8.6 ps inside it, against 10.1 ps in the released lane.
  Timed flat, hold inside a partition has read 4 to 6 ps worse, so the top's
  flat timing must confirm it.
* The alternatives of the design review (gates left to the tree builder, SRAM
  pins on ungated taps) were not built, so no figure of theirs is given
  here.
* The equivalence proofs of the routed lane and the check that every macro
  access has its gate open are not part of this record.
