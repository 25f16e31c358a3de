===========================================
Lane synthesis at 16 and at 8 MAC columns
===========================================

1. Runs
=======

The lane RTL was synthesized at full size with ``MAC_COLUMNS`` at 16 (the
default) and at 8 (``NTS_MAC_COLUMNS=8``), then taken through detailed
placement with the same floorplan rules, so that the sizing parameter could be
set by placed cells. Synthesis ran on the slow corner with RVT and LVT cells,
every register kept under its own name, and the RTL's clock gates kept.

The counts of the latest runs (lane-4 and lane-n8-2) are given below. Placed
cells exclude taps, end caps and the five SRAMs.

.. list-table:: Cell counts by MAC columns
   :header-rows: 1

   * - MAC columns
     - Synthesized cells
     - Registers
     - Placed cells
     - Placed cell area (um2)
     - Core (um)
     - Placed WNS at SS (ps)
   * - 16
     - 17,710
     - 3,516
     - 18,834
     - 3,009
     - 126.1 x 84.24
     - +59.5
   * - 8
     - 13,854
     - 2,929
     - 14,729
     - 2,386
     - 112.8 x 84.24
     - +50.9

2. Decision
===========

Both counts lie below the estimate of 25,000 placed cells per lane, and 16
columns comes nearest to it, so ``MAC_COLUMNS`` stays at 16. At 8 columns the
narrower core left the fill pins too little room west of the core's middle,
so the floorplan script now moves the clock pin east where that happens. The lane is well
inside the ceiling of 50,000 cells.

Synthesis reports the area with the SRAMs, 5,411 um2 at 16 columns, of which
2,809 um2 are the five SRAMs. The standard cells average 0.15 um2 before and
0.16 um2 after placement, against 0.12 um2 in the plan, so the core of 54%
utilization came out at 126.1 um wide for the 312 rows that the weight SRAM
needs, close to the planned 128 x 85 um.

3. Not checked
==============

The counts move with the RTL, which was still changing during these runs (the
first synthesis at 16 columns gave 17,765 cells, a later one 17,710). No
timing after clock tree synthesis or routing exists for either size.
