===========================
Spare cells in both levels
===========================

1. Change
=========

Release 1.0 held no spare cells, so a logic fix after the base layers were
fixed would have needed every layer again. The flow now places fixed clusters
of 16 tied-off cells in both levels as a stage of its own (``spares``), after
the first global placement, and then places the logic again round them
(``flow/spares.tcl``, ``flow/spare_cells.py``). The mix, the grids and the
tie-off are derived in the specification, section 6.7. The RTL is unchanged.

The runs below are lane-19, block-17 and eco-2 of ``runs.csv``: whole runs of
the sign-off command with ``--record`` on the layouts of commit ``3b6ff9f``,
each of them SIGNOFF PASS (lane 28 checks, block 29, ECO 30). The ECO
revision was made again by its unchanged script on the new routed base::

    spare_cells: 16 clusters of 16 cells in 1 bands of rows, 256 cells, largest shift from a site 0.425 um
    spare_cells: 42 clusters of 16 cells in 2 bands of rows, 672 cells, largest shift from a site 1.331 um
    cells_disturbed      0
    pins_moved          74
    nets_rerouted       74

``doc/images/nts_lane_spares.png`` and ``doc/images/nts_spares.png`` show
the placed levels with their clusters ringed in red. The floorplan check on
the final layouts (``make checks``) reads::

    spares: 16 clusters, 256 cells (...), farthest logic cell 14.4 um from a cluster (_28691_)
    spares: 42 clusters, 672 cells (AOI22x1 42, BUFx2 42, BUFx4 42, INVx1 42, INVx2 42, NAND2x1 84,
            NOR2x1 84, OAI22x1 42, SDFHx1 84, TIELOx1 84, XNOR2x1 42, XOR2x1 42),
            farthest logic cell 20.7 um from a cluster (load_slew23617)

The sign-off command needed no entry for the spare cells. ``structure`` read
no open output or constant as a fault, ``constrained`` found no unclocked
register, and ``equiv`` and ``rtl`` passed with the spare flops in the final
netlist. ``make eco-equivalence`` proved the ECO equal to the base again.


2. What failed on the way
=========================

* The first keep rule placed a cluster only at grid sites nearest to a logic
  cell of the first global placement. In the rows above the north partitions
  the logic then spanned x = 232 to 338 um, but repair buffers on the fill
  and clock nets later stood from 177 to 383 um, and the floorplan check
  failed::

      FAIL cell load_slew18676 lies 48.5 um from the nearest spare cluster, over 25.0 um

  A band of rows that holds any logic now gets its whole grid, which adds 10
  clusters in those rows.

* With a 17-cell mix (two ``INVx1``) the lane's global route left one track
  over the adjusted capacity at the corner of the staggered banks, where the
  release layout already reached 106% of what the detailed router can fill.
  A trial that judged the route against the full track count went through
  detailed routing with no marker, but the stricter gate was kept. The
  16-cell mix of the specification routes with no overflow in either level.


3. Before and after
===================

The figures below compare the release runs lane-18 and block-16 (layout of
commit ``1e73bbc``) with lane-19 and block-17. Power, leakage, slack, wire
length and IR drop come from the sign-off reports, the utilization and reach
from the floorplan check, and the figures across the hierarchy from ``make
checks`` on each pair of runs. Power is at TT under the testbench's workload,
and the figures that involve the SRAMs are estimates (specification, section
3.2).

.. list-table:: Lane, before and after
   :header-rows: 1

   * - Figure
     - lane-18
     - lane-19
   * - Placed cells, spare cells
     - 20,534, none
     - 20,462, 256
   * - Cell area
     - 3,196.1 um2
     - 3,183.9 um2
   * - Utilization, cells and SRAMs over the core
     - 56.5%
     - 56.4%
   * - Leakage, TT power
     - 0.654 mW, 36.07 mW
     - 0.652 mW, 36.12 mW
   * - Clock power
     - 0.84 mW
     - 0.90 mW
   * - Setup at SS, hold (worse of SS and FF)
     - +44.2 ps, +9.6 ps
     - +49.2 ps, +10.1 ps
   * - Wire length
     - 147,188 um
     - 149,379 um
   * - Global route overflow
     - 0
     - 0
   * - Static IR drop, worse rail
     - 0.17%
     - 0.13%
   * - Clock insertion at SS, skew
     - 244.4 ps, 30.4 ps
     - 242.7 ps, 27.6 ps
   * - Farthest logic cell from a cluster
     - no cluster
     - 14.4 um

.. list-table:: Block, before and after
   :header-rows: 1

   * - Figure
     - block-16
     - block-17
   * - Placed top cells, spare cells
     - 22,852, none
     - 23,302, 672
   * - Top cell area
     - 2,943.8 um2
     - 3,018.5 um2
   * - Utilization, cells and lanes over the core
     - 77.5%
     - 77.6%
   * - Top leakage, block TT power
     - 0.015 mW, 292.64 mW
     - 0.014 mW, 293.40 mW
   * - Top clock power
     - 1.06 mW
     - 1.24 mW
   * - Setup at SS, hold (worse of SS and FF)
     - +36.8 ps, +10.9 ps
     - +14.2 ps, +7.0 ps
   * - Flat setup and hold, ``checks-timing``
     - +29.9 ps, +9.6 ps
     - +10.7 ps, +7.0 ps
   * - Top wire length
     - 361,140 um
     - 364,084 um
   * - Global route overflow
     - 0
     - 0
   * - Static IR drop, VDD / VSS, lane and top added
     - 1.54% / 1.87%
     - 1.53% / 1.83%
   * - ``clk`` insertion and skew across the hierarchy
     - 486.3 ps, 66.8 ps
     - 477.9 ps, 62.2 ps
   * - Farthest logic cell from a cluster
     - no cluster
     - 20.7 um

The 84 spare flops of the top are sinks of the two ungated register trees.
Their arrivals at SS lie between 433 and 449 ps, inside the spread of the
top's registers (412 to 474 ps), so the insertion and skew across the
hierarchy stay within 595 ps and 100 ps. The 28 flops above the north
partitions draw tree branches up the centre channel, which is most of the
0.18 mW of added clock power.

The block's setup margin fell from +36.8 to +14.2 ps. The worst paths are the
same as in the release: ``query_data`` into ``u_query_in.port_data``, with the
port's 650 ps outside the block, five hold buffers that the fast corner needs
on the input, and the capture register's clock 76 ps before the mean arrival
that the budget counts from (66 ps in block-16). The block was synthesized
again against the new lane's timing view (9,361 logic cells against 9,474),
and the new placement gave the query capture registers an earlier leaf. The
ECO revision reads +14.2 ps at the block and +9.8 ps flat.


4. Not checked
==============

* No spare cell has been claimed by an ECO yet, so the claim steps of the
  integration notes (section 11) have not been run.
* The reach is measured from the centre of each logic cell to the nearest
  edge of a cluster's outline. Taps, end caps and fillers are not counted.
