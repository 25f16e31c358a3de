==========
Run record
==========

``runs.csv`` holds one row for each layout run that was kept, and each row
names the record (``.rst``) of what it decided. The columns are given below.

.. list-table:: Columns of runs.csv
   :header-rows: 1

   * - Column
     - Meaning
   * - ``run``
     - Name of the run, in order for each level.
   * - ``level``, ``mac_columns``
     - ``nts_lane`` or ``nts`` (and the ECO revisions and the 1100 MHz
       grade's ``nts_lane_1100`` and ``nts_1100``), and the sizing parameter
       of the RTL.
   * - ``stage_reached``
     - Last flow stage that the run finished.
   * - ``setup_wns_ps``, ``setup_tns_ps``, ``hold_wns_ps``
     - Functional mode, with scan flops, clock gates, OCV derates and
       uncertainty. Setup at SS, 0.63 V, 100 C.
   * - ``overflow_tracks``
     - Tracks over capacity in a global route of the level. For placed runs
       that route is a probe and is not kept. A dash marks runs made before
       that probe was added.
   * - ``drc_count``
     - Router markers after detailed routing, or ``not routed``.
   * - ``cell_area_um2``, ``cells``
     - Placed standard cells without taps, end caps and macros.

Rows with the stage ``final`` reached GDS. Their slacks and cell figures are
those of the level's whole sign-off run where one was made (setup at SS, hold
the worse of SS and FF, logic cells of the netlist), and otherwise those of
the flow's last timing report with a dash for the cell figures. The other
rows are placed layouts with ideal clocks and estimated wires. The SRAM
timing rests on their typical-only views with a 10% derate, so every slack is
an estimate.
