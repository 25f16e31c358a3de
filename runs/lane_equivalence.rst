==========================================
Equivalence of the stitched lane with RTL
==========================================

1. Run
======

The netlist that CI proves is the lane after global placement, scan stitching
and the scan-enable buffer tree (``scan_stitch.v``): 3,516 scan flops in two
chains, the port buffers and the repairs of that stage. The reference is the
lane RTL with the SRAM simulation models as black boxes. ``scan_out`` is taken
off both designs, ``scan_en`` is held at 0, and ``clk`` is the one clock.

2. Cause and fix
================

The first run gave no answer: the reference was written with the SRAMs as
library cells, and the check found no definition of them in the reference.
Written from the SRAM models as black boxes, the reference holds their pins,
and the SRAMs are compared at their pins. The second run proved the netlist
equal to the RTL, with registers free, all five SRAMs compared at their pins,
and the 1,576 taps and end caps of the netlist left out as cells without
logic. The whole CI target, synthesis to proof, took 30 s and 0.45 GB.

.. list-table:: Equivalence runs
   :header-rows: 1

   * - Run
     - Reference
     - Result
   * - 1
     - SRAMs as library cells
     - no answer, SRAMs undefined in the reference
   * - 2
     - SRAM models as black boxes
     - equal

3. Not checked
==============

The check holds ``scan_en`` at 0, so the chains themselves are not proved;
they are traced by ``flow/check_floorplan.py``. Glitches are guarded on a
best-effort basis only, and no crossing is judged here. The
netlists after placement repair and after detailed placement are not proved
in CI.
