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
     - ``nts_lane`` or ``nts``, and the sizing parameter of the RTL.
   * - ``stage_reached``
     - Last flow stage that the run finished.
   * - ``setup_wns_ps``, ``setup_tns_ps``, ``hold_wns_ps``
     - Functional mode at SS, 0.63 V, 100 C, with scan flops, clock gates,
       OCV derates and uncertainty, ideal clocks and wires estimated from
       placement.
   * - ``overflow_tracks``
     - Tracks over capacity in a global route of the placed level, which is
       not kept. A dash marks runs made before that probe was added.
   * - ``drc_count``
     - Router markers; no run has been routed yet.
   * - ``cell_area_um2``, ``cells``
     - Placed standard cells without taps, end caps and macros.

No figure here comes from a routed or extracted layout. The SRAM timing rests
on their typical-only views with a 10% derate, so every slack is an estimate.
