===========================================
Lane clock tree, routing and GDS, runs 5-12
===========================================

1. Clock tree
=============

The lane's tree is built from its single clock pin with a skew limit of
30 ps and clock wires estimated on M5. The SRAM clock pins are taken off the
clock net before the tree is built. Afterwards each gets its own BUFx12f,
driven from the net of the ungated tree whose timed arrival at the SRAM pin
lies nearest the registers' mean arrival at SS.

Two first tries were discarded. Hanging each SRAM pin straight on the nearest
leaf net clocked it 75 ps after the registers, because the SRAM pin loads as
much as a leaf of 24 flops. A copy of the nearest leaf buffer was still 50 ps
late, and it took its clock from a gated branch (``u_mlp.u_weight_gate``),
which would stop the SRAM with that gate's enable. Only buffers whose path to
the clock pin holds no clock gate are now taken as taps. RVT clock buffers
gave 294 to 308 ps of insertion at SS. LVT clock buffers gave 218 to 231 ps,
near the 250 ps of the plan, and were kept::

    [INFO CTS-0901]  Latency 217.5 - 230.9 ps, skew 13.4 ps, largest slew at a register 35.9 ps
    cts: registers' mean arrival 247.4 ps at SS, 29 ungated tree nets to tap
    cts: u_weight.u_ram clocked from clknet_leaf_18_clk at 240.9 ps

2. Global route
===============

The first global route after the tree and the hold buffers overflowed by 17
tracks on 16 edges, all horizontal and all at the staggered corners of banks
2 and 3, where every east-west route turns::

    bbox = (46.1700, 44.4600) - (46.7400, 45.0300)  capacity:11 usage:14 congestion:3
    bbox = (62.1300, 38.1900) - (62.7000, 38.7600)  capacity:13 usage:14 congestion:1

More rounds of the global router changed nothing. A layer adjustment of 0.15
in place of 0.25 left 6 tracks. The fix is a corridor 12 um tall about the
middle of the core, from bank 2's pin strip to just past bank 3, that global
placement keeps at 30% density, so its tracks are left to the routes. It was
widened in three steps as the congestion report moved west and east, and the
last route had no overflow.

3. Detailed route
=================

The routed lane kept one M4 spacing marker, between the wire of
``rd_out[0]`` of bank 1 and bank 0, which abutted it from below. The lowest
pin of bank 1 stood 60 nm above the join. ``finish_route`` did not clear it.
Banks 0 and 1 now stand at the bottom and the top of the core, with the
0.24 um of spare height between them, and the router leaves no marker.

The route stage first read the constraints without the built tree, so the
port budgets counted from the ideal clock edge. Setup then missed by 37.6 ps
on the output ports and hold by 207 ps on the inputs. The route and finish
stages now set ``clock_tree_built`` before they read the constraints.

4. Results
==========

The runs are given below. Slacks are those of the stage named, with
extracted wires for runs that reached GDS (setup at SS, hold the worse of SS
and FF).

.. list-table:: Lane runs after placement
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - Overflow
     - Markers
     - Setup (ps)
     - Hold (ps)
   * - 5
     - Tree, repair at SS and FF
     - Global route
     - 17
     - not routed
     - +33.1 (tree)
     - +10.0 (tree)
   * - 6
     - Adjustment 0.15
     - Global route
     - 6
     - not routed
     - not timed
     - not timed
   * - 7
     - Corridor between banks 2 and 3
     - Global route
     - 3
     - not routed
     - not timed
     - not timed
   * - 8
     - Corridor from bank 2's west edge
     - Global route
     - 1
     - not routed
     - not timed
     - not timed
   * - 9
     - Corridor from bank 2's pin strip
     - GDS
     - 0
     - 1
     - -37.6 (global route)
     - not timed
   * - 10
     - Budgets from the built tree
     - Global route
     - 2
     - not routed
     - not timed
     - not timed
   * - 11
     - Corridor to just past bank 3
     - GDS
     - 0
     - 1
     - +38.3
     - +9.8
   * - 12
     - Gap between banks 0 and 1
     - GDS
     - 0
     - 0
     - +25.5
     - +9.5

Run 12 reached GDS in 48 s at 8 threads. Hold repair added 737 buffers after
the tree and 569 on the global routes, most of them on scan paths and in the
strips in front of the SRAM pins. The utilization of standard cells and
macros over the core is 56.9% at the end.

5. Not checked
==============

Flat timing with the block and the flat skew across the hierarchy are left to
the block's runs. The SRAM timing rests on their typical-only views with a
10% derate, so the slacks above are estimates.
