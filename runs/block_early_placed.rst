==================================
Early sign-off of the placed block
==================================

1. Cause
========

CI places the block ``nts`` through detailed placement, after scan stitching,
for its floorplan checks, but its early sign-off run read the synthesized
netlist. A netlist has no taps to judge, and in it ``scan_in[20:16]`` drive
nothing and ``scan_out[20:16]`` are tied low, so the tap rule and the budgets
of the block's five stitched chain ends were left out at every landing.

2. Change
=========

The ``early`` target now gives ``signoff/nts.toml`` the block's
``detail_place.def`` and waits for that stage. The lanes of both grades and of
revision B keep their stitched DEFs. The 1100 MHz block and revision B's block
are not placed in CI and keep their netlists.

3. Result
=========

Both runs below were made on the same build of commit 487252c with the
Makefile change (``make early``, then the netlist run by hand for comparison).
The run on the DEF ended SIGNOFF PARTIAL with every judged item passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    2 of 2 items passed, 10 s
    PASS  exceptions   3 of 3 items passed, 120 s
    PASS  constrained  19 of 19 items passed, 121 s
    PASS  sdc          21 of 21 items passed, 121 s
    figures: timed_endpoints=12822 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL nts (not signed off): 5 passed; ...

The two runs are compared below. Port and data-pin counts are those of the
functional mode at SS in the command's timing audit.

.. list-table:: Early run of ``nts`` on the netlist and on the placed DEF
   :header-rows: 1

   * - Figure
     - ``synth.v``
     - ``detail_place.def``
   * - Tap rule
     - N/A (netlist)
     - pass, 0 of 17,112 cells and 0% of rows over 30 um from a tap
   * - Ports judged for a budget
     - 391
     - 401
   * - Register data pins
     - 2,374
     - 4,748
   * - Timed endpoints, both modes
     - 8,064
     - 12,822
   * - Verdict
     - SIGNOFF PARTIAL, 4 passed, placement N/A
     - SIGNOFF PARTIAL, 5 passed

The ten ports added are ``scan_in[20:16]`` and ``scan_out[20:16]``, four on
``clk`` and one on ``axi_clk`` at each end. The added data pins are the scan
inputs of the swapped flops. Nothing failed, so no fix followed.
