==============================================
Block placement and the place of the collector
==============================================

1. Cause
========

With no constraint on where its cells go, the placer put the collector in the
middle of the spine (cells of ``u_collect`` from x = 218 to 413 um, median
314 um), where all eight lanes pull its reorder entries. The plan puts the
collector at the east end, next to the result pins, and the ECO moves those
pins to the east edge beside the same output registers.

2. Trials
=========

The collector was first given an inclusive region of 60 um at the east end of
the spine. In run 7 the region held only the clock gates, because the scan
swap makes every flop anew and the new flops had left the region's group; the
swap now puts each scan flop into the group of the flop that it replaces. In
run 8 the whole collector stood in the region, and its cells piled up at the
region's west edge, where the result buses of the lanes enter: 7,356 tracks
of overflow, and a chain end 550 um from its port. A region of 150 um (run 9,
with chains that also run out and back, section 3) moved the pile-up to x =
375 to 425 um and did not cure it.

Run 10 holds only the port registers of the collector to the east end:
``result_*`` and ``skid_*``, 147 flops in a region of 40 um. The reorder
entries stay free and come to rest at x = 326 to 430 um, east of the middle.
The port registers stand at x = 524 to 527 um, 10 to 40 um from the result
pins, and ``result_ready`` reaches their enables with margin.

.. list-table:: Collector trials
   :header-rows: 1

   * - Run
     - Region
     - WNS (ps)
     - TNS (ps)
     - Overflow
     - Cells
   * - 6
     - none
     - +40.6
     - 0
     - 1
     - 16,848
   * - 7
     - 60 um, clock gates only
     - +23.7
     - 0
     - 1
     - 16,224
   * - 8
     - 60 um, whole collector
     - -420.9
     - -420.9
     - 7,356
     - 18,074
   * - 9
     - 150 um, whole collector
     - -106.7
     - -13,603.4
     - 10,519
     - 17,543
   * - 10
     - 40 um, port registers
     - +72.4
     - 0
     - 1
     - 16,191

3. Scan chains
==============

Run 8 also showed a chain of the top level that ended 550 um from its
``scan_out`` pin on the west edge. The chains now run out from the edge that
holds their ports and back: at the top, four bands along the spine's height
each run east and return west, and in the lane each half runs north from the
south edge and back. Both ends of every chain then lie near its ports. In the
lane this also took the placed WNS from +47.0 to +59.5 ps.

4. Not checked
==============

Whether the reorder entries in the east half of the spine suit the ECO is
open until the ECO is tried. The regions are inclusive, so other cells may
stand in them, and their effect on the clock tree is not yet known.
