===========================
Revision B power
===========================

Revision B gates the clock of each SRAM macro by its accesses
(specification, section 17). The kit's SRAM views charge 1.345 pJ on every
edge of the clock pin, so before the change each of a lane's five macros drew
2.69 mW from its clock pin alone. This record gives the power of the lane and
the block before (``nts_lane``, ``nts_eco3``) and after (``nts_lane_b``,
``nts_b``), at TT on the bench's workload, how often each gate opened, and the
static IR drop at the new power.

The figures come from the power folders of four whole sign-off runs and from
two runs of this record, listed below. ``make power-b`` makes the tables of
all of them (``flow/power_groups.py``), and ``make power-b-counts`` the
simulator run with a clock edge counter bound into every SRAM wrapper
(``flow/sram_clock_counts.sv``). Both were run at commit ``3f095b1``.

.. list-table:: Runs behind the figures
   :header-rows: 1

   * - Level
     - Layout (run, commit, final DEF sha256)
     - Sign-off run
   * - ``nts_lane``
     - lane-19, release 1.4 (``f8ec88c``), ``afeac198``
     - whole run with ``--release``, ``build/signoff-runs/nts_lane``
   * - ``nts_lane_b``
     - lane-b-4, files of ``0e50214``, ``0b2ae318``
     - whole run with ``--record``, recorded in ``96892d3``,
       ``build/signoff-runs/nts_lane_b``
   * - ``nts_eco3``
     - eco3-repair-4, ECO 3's repaired layout of ``ef76f5d``, ``4fa28215``
     - eco3-repair-signoff-1 with ``--record``, ``build/signoff-runs/nts_eco3``
   * - ``nts_b``
     - revb-top-2, settings and scripts of ``f6356c1``, ``10d81aab``
     - whole run with ``--record``, recorded in ``84a2f4b``,
       ``build/signoff-runs/nts_b``
   * - all four
     - power-b-1, the workload on revision B's RTL with the counters
     - power-b-2, the tables of the four runs above

The power figures of ``nts_eco3`` equal those of the whole run on release
1.4's layout (``283bcf8d``) to 0.001 mW, since the repair of ECO 3 moved
only a few wires.


1. Power by group
=================

The power of each lane by group is given below in mW, from the ``power``
check of each run's ``report.json``. The macro group holds each macro's
Liberty power and the fixed 3 mW per latent bank and 6 mW per weight SRAM
(18 mW a lane). Internal, switching and leakage power cover the cells and the
macros' Liberty power but not the fixed share, so they add up to the total
less 18 mW. Clock, sequential, combinational and macro add up to the total.

.. list-table:: Lane power at TT, workload (mW, power-b-2)
   :header-rows: 1

   * - Group
     - ``nts_lane``
     - ``nts_lane_b``
     - Change
   * - Internal
     - 15.658
     - 5.555
     - -10.103
   * - Switching
     - 1.811
     - 1.784
     - -0.027
   * - Leakage
     - 0.652
     - 0.653
     - +0.001
   * - Clock network
     - 0.902
     - 0.765
     - -0.137
   * - Sequential
     - 1.472
     - 1.479
     - +0.007
   * - Combinational
     - 1.595
     - 1.664
     - +0.069
   * - Macros (fixed share 18.000)
     - 32.152
     - 22.084
     - -10.068
   * - Total
     - 36.122
     - 25.992
     - -10.130
   * - Energy over the 3,785 ns workload (nJ)
     - 136.71
     - 98.37
     - -38.34

The top's power run counts every lane with the total of the lane's own run,
as its report notes ("each nts_lane counts with the 25.99 mW of its own
run"), and puts the eight lanes into its macro group. The block's groups
below add the top's own groups to eight times the lane's, and the fixed share
is 144 mW.

.. list-table:: Block power at TT, workload (mW, power-b-2)
   :header-rows: 1

   * - Group
     - ``nts_eco3`` top
     - ``nts_b`` top
     - ``nts_eco3`` with 8 lanes
     - ``nts_b`` with 8 lanes
   * - Internal
     - 2.489
     - 2.500
     - 127.755
     - 46.940
   * - Switching
     - 1.919
     - 1.962
     - 16.410
     - 16.235
   * - Leakage
     - 0.014
     - 0.016
     - 5.233
     - 5.237
   * - Clock network
     - 1.246
     - 1.214
     - 8.465
     - 7.336
   * - Sequential
     - 0.950
     - 0.961
     - 12.728
     - 12.795
   * - Combinational
     - 2.227
     - 2.302
     - 14.989
     - 15.611
   * - Macros (fixed share 144.000)
     - 0
     - 0
     - 257.216
     - 176.670
   * - Total
     - 4.422
     - 4.477
     - 293.398
     - 212.412

The block draws 80.99 mW less, 81.04 mW of it in the lanes, while the top
draws 0.055 mW more. The energy of the workload fell from 1,110.40 to
803.90 nJ.


2. SRAM clock pins
==================

The open share of a macro's clock is the number of its clock pin's
transitions in the power run's activity (``activity/activity.tcl``) divided
by those of ``clk``, and the pin's power is the pin's transition rate times
1.345 pJ. In ``nts_lane_b`` the gate's ``ENA`` pin is high in exactly that
share of the run, and its ``GCLK`` has half the duty. The figures of each
lane are given below.

.. list-table:: SRAM clock pins of the lane (power-b-2)
   :header-rows: 1

   * - Macro
     - ``nts_lane`` open
     - ``nts_lane`` clock pin (mW)
     - ``nts_lane_b`` open
     - ``nts_lane_b`` clock pin (mW)
   * - ``g_latent[0]``
     - 100%
     - 2.690
     - 14.69%
     - 0.395
   * - ``g_latent[1]``
     - 100%
     - 2.690
     - 14.69%
     - 0.395
   * - ``g_latent[2]``
     - 100%
     - 2.690
     - 13.11%
     - 0.353
   * - ``g_latent[3]``
     - 100%
     - 2.690
     - 13.11%
     - 0.353
   * - ``u_weight``
     - 100%
     - 2.690
     - 70.18%
     - 1.888
   * - Five macros
     -
     - 13.450
     -
     - 3.383

The clock pins account for 10.067 mW of the lane's 10.130 mW. The macros'
other Liberty power (data pins and 0.129 mW of leakage each) stays at
0.70 mW a lane.

The lane's power run covers one lane. The 40 macros of the block were
counted in power-b-1, which ran the workload on revision B's RTL with
ECO 2's and ECO 3's behaviour, as the sign-off runs do, and counted for each
macro the cycles of ``clk``, the 0-to-1 steps of its clock pin and the
cycles with its chip enable asserted. The shares are given below by lane in
percent of the 3,785 cycles.

.. list-table:: Open share of each SRAM of the block (%, power-b-1)
   :header-rows: 1

   * - Macro
     - Lanes 0, 2, 4, 6
     - Lanes 1, 3, 5, 7
     - Min
     - Max
     - Mean
   * - ``g_latent[0]``, ``g_latent[1]``
     - 14.69
     - 13.10
     - 13.10
     - 14.69
     - 13.90
   * - ``g_latent[2]``, ``g_latent[3]``
     - 13.10
     - 14.69
     - 13.10
     - 14.69
     - 13.90
   * - ``u_weight``
     - 70.17
     - 70.17
     - 70.17
     - 70.17
     - 70.17

Every macro's clock edges equal its cycles with the chip enable asserted
(556, 496 or 2,656). Each clock pin also stepped through an unknown value 4
times before reset, which are not counted. The even lanes read banks 0 and 1
more often and the odd lanes banks 2 and 3, so each lane's five clock pins
draw the same 3.383 mW at their own shares, and 27.06 mW for the block
against 107.60 mW before. The shares of the lane's power run equal those of
the even lanes within 0.05 points, so the block's figure, which takes every lane
from that run, misses no clock pin power through the lanes' differences.


3. Gates and their buffers
==========================

The power of the SRAM clock gates (``ICGx1``) and of the ``BUFx12f`` that
drives each macro's clock pin is given below in uW, from ``power/instances.tsv``
of the lane runs. The block holds eight times these cells, and its run counts
them through the lane's total.

.. list-table:: SRAM clock gates and buffers (uW, power-b-2)
   :header-rows: 1

   * - Macro
     - ``nts_lane`` buffer
     - ``nts_lane_b`` gate
     - ``nts_lane_b`` buffer
   * - ``g_latent[0]``
     - 18.24
     - 0.74
     - 2.69
   * - ``g_latent[1]``
     - 18.87
     - 0.74
     - 2.69
   * - ``g_latent[2]``
     - 18.40
     - 0.72
     - 2.41
   * - ``g_latent[3]``
     - 18.20
     - 0.71
     - 2.40
   * - ``u_weight``
     - 18.25
     - 1.88
     - 12.78
   * - Lane
     - 91.97
     - 4.78
     - 22.97
   * - Block (8 lanes)
     - 735.8
     - 38.2
     - 183.8

The buffers now switch only in the cycles that their gates open, so the five
gates and buffers draw 27.75 uW against the released buffers' 91.97 uW. The
gates' own power is mostly internal power at their clock pin, which toggles
every cycle, and is below 2 uW each. The clock group of the lane is split
below.

.. list-table:: Clock network of the lane (mW, power-b-2)
   :header-rows: 1

   * - Part
     - ``nts_lane``
     - ``nts_lane_b``
   * - SRAM clock buffers
     - 0.092 (5)
     - 0.023 (5)
   * - Clock gates
     - 0.017 (28)
     - 0.022 (33)
   * - Other clock buffers
     - 0.793 (279)
     - 0.720 (306)
   * - Clock group
     - 0.902
     - 0.765

The other clock buffers come from a fresh tree, with 27 more cells, and draw
0.073 mW less, all of it internal power.


4. Estimate and measurement
===========================

The specification (section 17.3) expects the latent banks to be clocked in
about one cycle in eight, saving about 9.4 mW a lane, and the weight SRAM to
be idle in about a third of the cycles, saving about 0.9 mW. That gives about
25.8 mW a lane (26.7 mW with the latent banks alone) and 211 to 218 mW for the
block. The estimate and the measurement are compared below.

.. list-table:: Estimate against measurement
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - Latent bank open share
     - 12.5%
     - 13.10 to 14.69%, 13.90% on average
   * - Weight SRAM open share
     - 66.7%
     - 70.18%
   * - Saving at the latent banks' clock pins (mW a lane)
     - 9.415
     - 9.264
   * - Saving at the weight SRAM's clock pin (mW a lane)
     - 0.897
     - 0.802
   * - Rest of the lane (mW)
     - 0
     - -0.062
   * - Lane (mW)
     - about 26 (25.81)
     - 25.992
   * - Block (mW)
     - 211 to 218
     - 212.412

The lane draws 0.18 mW more than the estimate's arithmetic. The latent banks
are open in 1.4 points more cycles than one in eight, which costs 0.151 mW,
and the weight SRAM in 3.5 points more than two in three, which costs
0.095 mW. The SRAM clock buffers and the fresh clock tree take back 0.137 mW, against 0.076 mW more in the sequential and combinational cells.
The gates' internal power (4.78 uW a lane) plays no part. Two thirds of the
lane's power is now the fixed 18 mW of its macros, which no gate changes, and
the weight SRAM's clock pin is 1.888 mW of the 3.383 mW that the clock pins
still draw.


5. Static IR drop
=================

The static IR drop at the new power is given below, from the ``ir`` check of
each sign-off run, with ideal supplies at the lane's 49 pin shapes on M5 and
at the top's 495 VDD and 264 VSS feed points. The specification allows 1.0%
in a lane and 2.0% at the top. The sum of lane and top by rail, with its
limit of 3%, is the project's own check (``make checks-ir`` inside ``make
checks-eco3`` and ``make checks-b``), which reads the same two reports.

.. list-table:: Static IR drop at TT, workload
   :header-rows: 1

   * - Figure
     - ``nts_lane``
     - ``nts_lane_b``
     - ``nts_eco3``
     - ``nts_b``
   * - VDD
     - 0.130% (0.91 mV)
     - 0.094% (0.66 mV)
     - 1.402% (9.81 mV)
     - 1.009% (7.06 mV)
   * - VSS
     - 0.127% (0.89 mV)
     - 0.112% (0.78 mV)
     - 1.707% (11.9 mV)
     - 1.229% (8.6 mV)
   * - Worst place
     - ``g_latent[3].u_bank.u_ram``
     - clock leaf buffers 3 (VDD) and 0 (VSS)
     - ``u_lane_3`` (VDD), ``u_lane_0`` (VSS)
     - the same
   * - Lane and top added, VDD / VSS
     -
     -
     - 1.532 / 1.834%
     - 1.103 / 1.341%

The top's drop fell by 28%, with its power. In the lane the worst place moved
from a latent bank to the clock leaf buffers, because the macros now draw
under a third of their former Liberty power. The lane-and-top figures
are those of ``make checks-b`` on the runs above, given in the record of
revision B's top (section 6), and of ``make checks-eco3`` on release 1.4's
runs of ``nts_eco3``, whose IR figures equal those of the repaired layout.


6. Not measured
===============

* Glitch power. The power runs' activity comes from a run without cell
  delays, and the counted run power-b-1 is an RTL run.
* The SRAMs' power rests on their typical Liberty views and the fixed shares
  of the specification, so every macro figure, and the IR drop that follows
  from it, is an estimate.
* Power at SS or FF, in shift, or on any test other than the workload. In
  shift ``scan_en`` holds every gate open, so the macros draw their released
  clock pin power.
* Dynamic IR drop.
* The block's power for lanes other than the one that the lane's power run
  covers. Their SRAM clock pins draw the same (section 2), but the activity
  of their other cells was not compared.
