=================================
Block clock tree, routing and GDS
=================================

1. Clock tree
=============

The block's ``clk`` tree is built by ``flow/cts_nts.tcl`` as the
specification's section 7 plans it. A trunk of BUFx12f cells runs from the
north pin down the centre channel, and an H-tree on the spine reaches the four
points where a north and a south lane's clock pins face each other. The top's
own registers and clock gates hang on leaf roots at the foot of the trunk,
ahead of the H-tree, one root each for the registers and the clock gates of
each half of the spine and of ``axi_clk``. The tree builder then builds the
leaf trees below those roots alone.

The lanes' registers are clocked the lane's own insertion delay after their
pins, which the lane's views give (``nts_lane_clock_SS.txt``). The stage times
each root at SS and adds delay buffers to the early roots, trunk buffers below
the trunk when the lanes are early, and a buffer in front of each early clock
gate, until every group lies within half a delay buffer of the latest. In run
block-15 the rounds read::

    cts: round 1, target 539.7 ps, lanes' registers at 442.8 ps, clk_0_registers 282.4, clk_0_gates 539.7, ...
    cts: round 9, target 539.7 ps, lanes' registers at 538.6 ps, clk_0_registers 541.7, clk_0_gates 546.7, ...

2. Routing and GDS
==================

After the tree, timing is repaired at SS and FF with the constraints read
again against the built tree, and the block is routed on M2 to M7. Run
block-15 routed with no global-route overflow and no router marker::

    route: global route overflow 0
    route: at global route, setup 10.0 ps, hold 15.8 ps
    route: detailed route markers 0
    finish: antennas 0, router markers 0, wiring faults 0

3. Across the hierarchy
=======================

The clock figures across the hierarchy come from ``make checks-clock`` on the
whole sign-off runs, which are given below. An earlier reading of 123.8 ps
came from runs whose databases are not kept, and what they differed in from
block-13 is not known. Block-13, built again from the committed scripts,
reads 80.5 ps.

.. list-table:: Clock across the hierarchy
   :header-rows: 1

   * - Runs
     - ``clk`` insertion
     - ``clk`` skew
     - ``axi_clk`` offset
   * - lane-12, block-13
     - 544.5 ps
     - 80.5 ps
     - +0.2 ps
   * - lane-18, block-15
     - 585.4 ps
     - 73.8 ps
     - +9.6 ps

The insertion delay of block-15 is 41 ps longer, because one gated branch
(``clk_0_gates``) came out at 539.7 ps in the first round and every other
group was delayed to it. It leaves 9.6 ps to the 595 ps limit.

4. Not recorded
===============

Runs block-11 and block-12 stand in ``runs.csv`` with their slacks, but what
changed between them and block-13 was not recorded.
