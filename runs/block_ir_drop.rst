========================================
Block IR drop and the lane's supply pins
========================================

1. Cause
========

The block's whole sign-off run on the routed layout of run block-13 failed its
share of the static drop, 2.0% per rail::

    fail drop/VDD: 2.2671 % (at most 2), 15.9 mV at u_lane_3 (498.915, 186.84)
    fail drop/VSS: 2.5266 % (at most 2), 17.7 mV at u_lane_0 (76.242, 186.84)

The node voltages in ``ir/NET.voltage.csv`` show where the drop lies. The
worst top-level cell sees 3.3 mV on VDD and 4.4 mV on VSS, so the bumps, the
M8 and M9 mesh and the M6 and M7 straps take only a fifth of it. The rest lies
between the top's M6 straps and the lanes. The analysis loads each lane at the
middle of its supply pins, and the largest currents in ``ir/NET.current.csv``
are the M5 to M6 vias on that row, up to 3 mA each::

    M6,434.6720,54.9840,M7,434.6720,54.9840,3.178e-03
    M5,434.6040,54.9840,M6,434.6040,54.9840,3.061e-03
    M5,293.7720,54.9840,M6,293.7720,54.9840,2.178e-03

Each lane draws about 51 mA a rail over 24 supply pins, about 2 mA a pin. Where
a 0.12 um lane pin meets a 0.288 um M6 strap, the via has two cuts
(``via5_6_120_288_1_2``), and the M5 pin itself is too narrow to spread the
current to the next M6 strap 5.4 um away. More feed points or mesh straps do
not reach this part of the path.

2. Fix
======

The lane's M5 straps, which are its supply pins, carry the fix. Three
layouts were tried, each through a whole lane run and a block run.

Straps of 0.216 um (the valid M5 width next above 0.12) give four cuts at each
M6 crossing. The lane's global route then overflowed by one track in the
corridor between banks 2 and 3. A corridor density of 25% in place of 30%
moved the overflow elsewhere. A corridor 14 um tall in place of 12 um routed
clean, and the lane signed off. The block's drop fell to 1.57% on VDD and
1.82% on VSS, but the block's DRC failed on 2,941 markers of one rule::

    fail rule/M4.W.3: 2941 of 'M4 vertical width may not be an even integer
    multiple of its minimum width' at (419.92, 144.86) in nts ...

The M4 to M5 vias on the SRAM supply pins had M4 pads as wide as the strap
and as tall as the pin (0.216 by 0.096 um). The SRAMs have no layout in the
GDS, so the pads stand alone, and 0.096 um is four times the minimum width.
Neither barring the kit's wide via rule (lane-16) nor limiting the arrays to
two columns as well (lane-17) changed the pads, as the DEF of each routed lane
showed, so neither went to the block.

Straps of 0.12 um at half the pitch (2.7 um) give each lane 48 supply pins a
rail, so each top M5 to M6 via carries half the current, and the vias are the
same as those of the passing runs. The lane routed clean with the 14 um
corridor and signed off, and its own drop fell from 0.39% to 0.17%. The
block's drop is 1.40% on VDD and 1.70% on VSS, and its DRC passes::

    Percentage drop  : 1.40 %    (ir/VDD.log)
    Percentage drop  : 1.70 %    (ir/VSS.log)
    PASS  drc          3 of 3 items passed, 1228 s

The block's setup slack at SS fell from +57.9 ps (block-13) to +17.8 ps,
because the lane's views changed and the block was placed and routed anew.
Flat timing across the hierarchy (``make checks-timing``) gives +11.1 ps of
setup at SS and +5.1 ps of hold at FF.

3. Results
==========

The runs are given below, each a whole lane flow and, where the lane routed,
a block flow and its whole sign-off run.

.. list-table:: IR drop trials
   :header-rows: 1

   * - Run
     - Lane straps
     - Corridor
     - Lane route
     - Block drop VDD / VSS
     - Block DRC
   * - lane-12, block-13
     - 0.12 um, 5.4 um pitch
     - 12 um, 30%
     - clean
     - 2.27% / 2.53%
     - pass
   * - lane-13
     - 0.216 um, 5.4 um pitch
     - 12 um, 30%
     - 1 track over
     - not run
     - not run
   * - lane-14
     - 0.216 um, 5.4 um pitch
     - 12 um, 25%
     - 1 track over
     - not run
     - not run
   * - lane-15, block-14
     - 0.216 um, 5.4 um pitch
     - 14 um, 30%
     - clean
     - 1.57% / 1.82%
     - 2,941 M4.W.3 markers
   * - lane-18, block-15
     - 0.12 um, 2.7 um pitch
     - 14 um, 30%
     - clean
     - 1.40% / 1.70%
     - pass

4. Not checked
==============

The analysis loads each lane at one row of its pins, which is harsher than
the lane's own current spread over its area. The drop was not analysed with
the lane's own cell currents in place at the top.
