==================================
Checks of the flow on bad inputs
==================================

1. Runs
=======

Each check that the flow adds was run once on an input that breaks it, and
each failed as it must. The lane after scan stitching served as the good
case, on which all of them pass.

.. list-table:: Checks on bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Output
   * - Queries in the constraints (``flow/common.tcl``)
     - A constraint on ``lane_query_nonexist``
     - ``get_ports lane_query_nonexist matches nothing``, run stopped
   * - Unconstrained ends (``flow/checks.tcl``)
     - Constraints with a clock and input delays only
     - ``FAIL unconstrained ports or endpoints`` (72 outputs)
   * - Macros (``flow/checks.tcl``)
     - Bank 2 moved onto bank 0 and left unfixed
     - ``FAIL macro ... is not fixed``, ``FAIL macros ... overlap``,
       ``FAIL illegal placement``
   * - Supplies (``flow/checks.tcl``)
     - The lane after taps, before the grid
     - ``FAIL supply VDD is not one connected grid``,
       ``FAIL unconnected supply pin ...``
   * - Floorplan rules (``flow/check_floorplan.py``)
     - ``tests/cases/floorplan_interior_column.def``, banks 2 and 3 stacked
       inside the core
     - ``FAIL macros block every east-west route between x 36.72 and 45.08 um``
   * - Chain order (``flow/check_floorplan.py``)
     - The lane's chain list with two neighbours swapped
     - ``FAIL chain 0: ... /SI is not fed by ... /QN``

``make flow-check-selftest`` repeats the floorplan case, and fails unless the
check refuses the interior column. CI runs it ahead of the lane.

2. Not checked
==============

Only the floorplan case is repeated by make; the others were run by hand once.
