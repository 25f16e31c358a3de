======================================
Block placement and scan port budgets
======================================

1. Cause
========

The block was first placed with every scan port 500 ps outside in the
functional mode. Setup then failed at SS by 27.5 ps (TNS -497.5 ps), on paths
from ``scan_in`` across the block to the east lanes::

    500.00  500.00 v input external delay
     40.02  540.02 v scan_in[14] (in)
    ...     (nine buffers across the spine)
      0.12  954.79 v u_lane_7/scan_in[0] (nts_lane)
    -42.66  927.34   library setup time
            -27.45   slack (VIOLATED)

The lane's timing view keeps setup arcs on ``scan_in``, although the lane's own
constraints hold ``scan_en`` at 0, so the top times these paths although they
carry no data in the functional mode.

2. Fixes
========

The first fix put false paths from ``scan_in`` and to ``scan_out`` in the
functional constraints. Timing then passed, but the constraint check of the
flow failed: the setup check counts false-path ends as unconstrained (42
endpoints, 21 outputs without a delay), and sign-off holds that check clean.
The false paths were removed.

The scan ports then got 0 ps outside in the functional mode, which passes the
flow's checks, but the early sign-off run refuses a port budget whose maximum
is 0. That run used a trial copy of the block's sign-off configuration, with
port entries for ``rst_n``, ``scan_*`` and the shift mode and the lane's views
as a macro, which the configuration itself does not yet have. They now have 100 ps outside, which leaves the chain ends most of the
cycle and no exception. The shift mode keeps 4 ns for the tester on every
port.

The figures of the runs are given below. Runs 4 to 6 also follow RTL changes
of the top level. Run 4 missed by 5.6 ps on ``result_ready``, which drives the
enables of the 72 result registers of ``nts_collect`` through a buffer tree,
an OR and an OA331 gate; the same path is the worst one in run 6, with
+40.7 ps.

.. list-table:: Placed block
   :header-rows: 1

   * - Run
     - Scan ports in the functional mode
     - WNS (ps)
     - TNS (ps)
     - Checks
     - Cells
   * - 1
     - 500 ps outside
     - -27.5
     - -497.5
     - not run
     - 16,123
   * - 2
     - false paths
     - +19.2
     - 0
     - fail
     - 16,039
   * - 3
     - 0 ps outside
     - +16.7
     - 0
     - pass
     - 16,246
   * - 4
     - 0 ps outside, later RTL
     - -5.6
     - -140.1
     - not run
     - 16,539
   * - 5
     - 100 ps outside
     - +2.6
     - 0
     - not run
     - 16,220
   * - 6
     - 100 ps outside, later RTL
     - +40.6
     - 0
     - pass
     - 16,848

3. Not checked
==============

The block's placed cells (16,848 in run 6, 16,191 in run 10) exceed the
estimate of 14,000, because the first global placement buffers the long wires
of the fill broadcast, the lane query and result buses and the scan ports
across the 575 um die: 7,371 of the cells of run 6 are buffers. The ceiling of 28,000 is not at risk. The block is timed
against the lane's placed views, without clock trees at either level, and the
sign-off configuration of the block does not yet name the lane as a macro.
