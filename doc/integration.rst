===============================
Ashburton-NTS integration notes
===============================

1. Design
=========

Ashburton-NTS is delivered as the block ``nts``, which contains eight placed
copies of the hardened lane partition ``nts_lane``. Three revisions of the
block are delivered. The ECO revision is made by a script on the routed base
database, because the texture unit's next floorplan moves the result bus. The
partitions, the SRAMs and the clock tree are the same in both, and the ECO
changes at most 500 top-level cells. Revision ECO 2 is a metal-only change of
behaviour on the ECO revision's layout, made with spare cells of the top
(section 12). A speed grade of ECO 2 at 1.1 GHz, in the same outline and with
the same pins, is described in section 13.

The three revisions are given below.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - Result pins
     - Fill and result budget outside the block
     - Lane partition
   * - Base
     - South edge, east end
     - 400 ps
     - Base lane
   * - ECO
     - East edge, at the end of the spine
     - 500 ps
     - Base lane, unchanged
   * - ECO 2
     - East edge, at the end of the spine
     - 500 ps
     - Base lane, unchanged

The block is timed at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). Setup is signed off at SS and hold at SS and FF. TT serves the power
figures and the integration views.


2. Pins
=======

2.1 Block pins
--------------

The ports are defined in the Ashburton-NTS interface definition, section 2.
Each interface sits on one edge of the block. The pins of the base revision
are given below, as its abstract LEF places them. West and east pins are on
M4, and north and south pins on M5. Positions are from the lower left corner
of the 574.560 x 241.920 um outline.

.. list-table:: Block pins, base revision
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place
   * - West
     - ``query_*``
     - 66
     - y = 99.4 to 112.4 um, along the spine
   * - West
     - ``s_axi_*``
     - 108
     - y = 112.6 to 133.9 um
   * - West
     - ``scan_*``
     - 43
     - y = 134.1 to 142.4 um
   * - North
     - ``fill_*``, ``clk``, ``rst_n``
     - 151
     - x = 280.0 to 294.4 um, ``clk`` at x = 287.2 um
   * - South
     - ``result_*``
     - 74
     - x = 539.6 to 553.6 um, east end

The ECO revision moves the 74 ``result_*`` pins from the south edge to the
east edge, at the end of the spine and next to the same output registers, on
M4 tracks from y = 102.96 to 138.96 um. All other pins keep their places.

2.2 Partition pins
------------------

The partition ports are defined in the Ashburton-NTS interface definition,
section 10. All 259 signal pins lie on the south edge of the unrotated
partition, on M5, in data-flow order. North-row partitions are placed R0 and
south-row partitions MX, so every pin edge faces the spine. The pin groups of
the 130.464 x 88.560 um partition are given below.

.. list-table:: Partition pins
   :header-rows: 1

   * - Group
     - Pins
     - Place on the south edge
   * - ``lane_query_*``
     - 43
     - x = 11.8 to 35.4 um
   * - ``lane_fill_*``
     - 140
     - x = 46.1 to 62.8 um
   * - ``clk``, ``rst_n``, ``scan_*``
     - 7
     - x = 64.3 to 66.6 um, ``clk`` at x = 65.9 um
   * - ``lane_result_*``
     - 69
     - x = 69.2 to 110.1 um

The pin places in both tables were read from the abstract LEFs that
``make views-base`` wrote.


3. Port budgets
===============

Every data and handshake port is registered at its edge, and port delays
count from the mean clock arrival at the port registers. The budgets outside
the block are given below for each revision. ECO 2 keeps the ECO
revision's budgets.

.. list-table:: Block port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, base
     - Outside, ECO
     - Inside the block
   * - ``query_*``, in and out
     - ``clk``
     - 650 ps
     - 650 ps
     - 350 ps
   * - ``s_axi_*``, in and out
     - ``axi_clk``
     - 900 ps
     - 900 ps
     - 1,100 ps
   * - ``fill_*``, in and out
     - ``clk``
     - 400 ps
     - 500 ps
     - 500 ps
   * - ``result_*``, in and out
     - ``clk``
     - 400 ps
     - 500 ps
     - 500 ps

The fill and result ports are constrained at 500 ps outside the block in both
revisions, which is tighter than the base budget, so either budget holds for
either revision. ``rst_n`` has no outside budget and is given 500 ps outside
the block. The scan ports are given 100 ps outside the block in the functional
mode. In the scan shift mode the tester drives and samples every port 4 ns
from the 10 ns shift edges. Every budget was met in the whole sign-off runs
of the base and ECO revisions (block-17 and eco-2) and of ECO 2 (eco2-1).

Inside the block, every partition port gives 600 ps of the cycle to the top
and 400 ps to the partition.


4. Clocks
=========

``s_axi_aclk`` must be ``clk`` divided by 2, generated outside the block, with
its rising edges aligned to rising edges of ``clk``. The block times all
paths between the two clocks as synchronous with a 1 ns edge spacing, and it
balances its own ``axi_clk`` tree to the core clock within 100 ps. Any offset
between the two clocks at the block pins adds to that and must be covered in
the chip's timing. In scan shift both clocks run at 100 MHz.

The neighbours' budgets may assume the limits below, which count from the
``clk`` pin to every core sink, the SRAM clock pins included, at SS. The
figures were measured flat across the hierarchy by ``make checks-clock`` and
``make checks-eco`` on runs lane-19 with block-17 and with eco-2.

.. list-table:: Clock insertion and skew at SS
   :header-rows: 1

   * - Figure
     - Limit
     - Base revision
     - ECO revision
   * - ``clk`` insertion delay
     - 595 ps
     - 477.9 ps
     - 477.9 ps
   * - ``clk`` skew across the hierarchy
     - 100 ps
     - 62.2 ps
     - 62.2 ps
   * - ``axi_clk`` insertion delay
     - 595 ps
     - 462.1 ps
     - 462.1 ps
   * - ``axi_clk`` skew
     - 100 ps
     - 5.0 ps
     - 5.0 ps
   * - Mean ``axi_clk`` insertion against that of ``clk``
     - 100 ps either way
     - +0.4 ps
     - +0.4 ps

The ECOs keep the clock tree, so all three revisions have the same tree. The
spare flops are sinks of the ``clk`` tree and are counted in these figures.


5. Reset
========

The reset rules are given below.

* ``rst_n`` must stay low for at least 8 ``clk`` cycles.
* Both resets must follow scan shift, and the SRAMs must be filled again.
* The query sender must hold its credit count at zero while ``rst_n`` is low,
  and count ``query_credit`` pulses from the first cycle after edge R, the
  first edge that samples ``rst_n`` high. The first initial credit can come in
  the cycle after edge R+2 (interface definition, section 3.3).

A sender that leaves reset later than the block loses initial credits, which
the block gives in the cycles after edges R+4 to R+11, and one that leaves it
12 or more cycles later never sends a query. The sender
rule should therefore be asserted in the chip's integration simulation: no
``query_valid`` without a credit counted from edge R, and the sender counting
by the cycle after edge R+2.


6. Fills and software
=====================

A query reads the contents written by every fill beat sampled at the same edge
or earlier. A fill is not ordered against queries already in flight, so
software must not rewrite a tile or a material set that queries in flight use
(interface definition, section 4.2). A material set takes words of the weight
SRAM and words 240 to 254 of the latent banks, and both must be written before
a query uses the set.

The SRAM contents survive a core reset. They are undefined after power-up and
after scan shift.


7. Power and IR drop
====================

The power at TT under the testbench's sustained workload is given below, from
the whole sign-off runs lane-19, block-17 and eco-2. The activity comes from a run
without cell delays, so glitch power is left out, and each SRAM counts with a
fixed 3 mW (``fakeram7_256x32``) or 6 mW (``fakeram_256x128``).

.. list-table:: Power at TT, workload
   :header-rows: 1

   * - Level
     - Power
   * - One lane
     - 36.12 mW
   * - Block, eight lanes included, base revision
     - 293.40 mW
   * - Block, eight lanes included, ECO revision
     - 293.39 mW

The block assumes bumps above it, 50 um apart for each rail, with its
sign-off feed points on the M9 straps under each bump. The drops of the two
levels add, so the 3% static drop per rail is shared between them as given
below. The drop in the chip's grid above the bumps is not part of this budget.

.. list-table:: Static IR drop per rail
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
     - Measured, VDD / VSS
     - Run
   * - Lane, from its M5 pins
     - 1.0%
     - 6.3 mV
     - 0.13% / 0.13%
     - lane-19
   * - Top, from the bumps to the lane pins and top cells
     - 2.0%
     - 12.6 mV
     - 1.40% / 1.71%
     - block-17 (eco-2: 1.40% / 1.71%)
   * - Both levels added
     - 3.0%
     - 18.9 mV
     - 1.53% / 1.83%
     - ``make checks-ir`` on both (ECO: 1.53% / 1.83%)


8. Estimates
============

The kit's SRAMs (``fakeram7_256x32`` and ``fakeram_256x128``) have a typical
Liberty view only, which is used at every corner with a 10% derate, early and
late. They also have no layout in the kit. The figures below rest on these
views and are estimates.

.. list-table:: Figures that rest on the SRAM views
   :header-rows: 1

   * - Figure
     - How it depends on the SRAMs
   * - Setup and hold slack inside the lane
     - Every path into or out of an SRAM uses the typical arcs with the
       derate (240 ps late and 196 ps early clock to read data).
   * - Clock insertion delay and skew
     - The SRAM clock pins are sinks of the ``clk`` tree, with the typical
       pin loads.
   * - Power and static IR drop
     - Each SRAM counts with its fixed power, not with its activity.
   * - GDS, DRC and LVS
     - The SRAM cells are empty in the merged GDS, so no check sees inside
       them. The kit has no LVS deck.

The port budgets do not rest on the SRAM views, because every port of both
levels is registered in standard cells.


9. Hand-off views
=================

9.1 Files
---------

``make views`` builds the views of both levels in all three revisions into
``build/views/REVISION/LEVEL``, where REVISION is ``base``, ``eco`` or
``eco2`` and LEVEL is ``nts_lane`` or ``nts``. ``make views-base``,
``make views-eco`` and ``make views-eco2`` build one revision. The lane's
views of the two ECO revisions are copies of the base's. The views are built, not kept in the repository. The
files of each level are given below.

.. list-table:: Files of a level
   :header-rows: 1

   * - File
     - Contents
     - Made in
   * - ``LEVEL.gds``
     - Merged GDS: the level's layout with the layouts of the ASAP7 RVT and
       LVT cells and, for ``nts``, of the lane. The SRAM cells are empty.
     - The level's finishing stage, copied
   * - ``LEVEL.lef``
     - Abstract with pins, supply pins and every used layer blocked over the
       outline
     - The SS session
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - One cell with its port arcs, checks and clock tree delays
     - One session per corner
   * - ``LEVEL.v``
     - Routed netlist, fillers and taps included. The block's netlist
       instantiates ``nts_lane``.
     - The level's finishing stage, copied
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Extracted parasitics with coupling capacitances. The block's file
       covers the top-level nets only.
     - One session per corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as resolved on the routed level, with
       propagated clocks
     - One session per mode

The ECO revision's lane views are copies of the base revision's, because the
ECO leaves the lane as it is. The ECO block's views are made from the ECO's
routed database. ``make views-eco`` depends on that database, so make runs
the ECO first where the database is missing or out of date, and stops if it
cannot be made.

9.2 Sessions
------------

Each corner's views are written in a session of their own, because with
several corners loaded every view would take the slow corner's clock-to-output.
A corner's session reads the routed database with that corner's libraries and
the functional constraints without the ``set_driving_cell`` lines, because a
timing view written under a driving cell on the clock port counts that cell
into every arc. The block flow writes the lane's views in the same way, and
in ``make views-base`` the lane's LEF and Liberty came out byte for byte equal
to the views that the block flow and the block's sign-off read.

The ASAP7 platform has one set of extraction rules, so the SPEF of every
corner is extracted with the same rules. The three files hold the same
extraction, and differ only in the last digit of at most a few hundred
values. Each corner's session reads its SPEF back before it writes the
Liberty, so the timing model rests on the delivered parasitics.

Each mode's SDC is written by the router after it has read the SS parasitics
and then the committed constraints of that mode on the routed level. The port
delays in it refer to the clock pin of one port register
(``-reference_pin``), which stands for the mean clock arrival at the port
registers.

9.3 Read-back
-------------

A level's views are read back before its build is recorded, and a failed
read-back stops the build. The checks are given below.

.. list-table:: Read-back checks
   :header-rows: 1

   * - Views
     - Check
   * - LEF and Liberty
     - The abstract is read with the technology LEF, and each corner's
       Liberty cell has exactly the signal pins of the abstract.
   * - Netlist, SDC and SPEF
     - In each mode, the netlist is linked against the Liberty of the cells,
       SRAMs and lane at all three corners, the mode's SDC is read, and each
       corner reads its own SPEF. Only drivers without a load may lack
       parasitics, and the three SPEF files must hold as many nets. The worst
       slacks are printed but not judged.
   * - GDS
     - The GDS has the level as its only top cell, every cell under it holds
       layout apart from the SRAMs, the block places the lane eight times, and
       its extent equals the size in the abstract.

In ``make views-base`` both levels passed every check. The lane's abstract
and Liberty carry 259 signal pins and the block's 442, with the VDD and VSS
supply pins.


10. What the views leave out
============================

The Liberty views of ``nts`` model the paths between the block pins and the
port registers, at each corner. They contain no internal path. Register paths
inside the top, between the top and the partitions, and inside the
partitions are closed in the block's own sign-off. The top's sign-off reads
the partition's Liberty view, which leaves out the paths inside the partition,
so the project times the whole block flat across the hierarchy with a script
of its own, from each level's netlist and parasitics.

The block's SPEF and netlist stop at the lane instances, and the lane's own
files fill them in. The GDS holds no SRAM layout. The kit has no LVS deck, so
sign-off traced each level's GDS to the cells' pins and extracted no device.


11. Spare cells
===============

Both levels carry tied-off spare cells for a later metal-only fix. They stand
in fixed clusters of 16 cells on a regular grid, so that every logic cell of
a level lies within 25 um of a cluster (Ashburton-NTS specification, section
6.7). The clusters of each level are given below.

.. list-table:: Spare clusters
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Where
   * - ``nts_lane``, each of the eight copies
     - 16, a 4 x 4 grid
     - 256
     - Core between the SRAMs, about 25 um apart across and 21 um up
   * - ``nts`` top
     - 42
     - 672
     - Two rows of 14 along the spine, from the west capture region to the
       east collector region, and one row of 14 above the north partitions

Every cluster holds two each of ``NAND2x1``, ``NOR2x1``, ``SDFHx1`` and
``TIELOx1``, and one each of ``INVx1``, ``INVx2``, ``BUFx2``, ``BUFx4``,
``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``XNOR2x1``, all RVT. The instances
are named ``spare_NN_KIND_I`` (for example ``spare_07_nand2x1_1``), where NN
is the cluster. In the top they stand at the top level, in each lane under
the lane instance. They are fixed, their inputs are tied low by the
cluster's two tie cells, and their outputs are open. The tie nets and the
spare gates are dont_touch, the flops are not, because the clock tree
builder refuses a dont_touch sink.

The spare flops are sinks of the ungated ``clk`` register tree, so they
already sit on a clock leaf. Their D, SI and SE are tied low, so they stay out
of the 21 scan chains and capture 0 in every mode. The sign-off command needed
no entry for any spare cell.

An ECO claims a spare cell as follows.

1. Find the cluster nearest the fix by name (``spare_*``) and position.
2. Clear dont_touch on the cell and on the tie net, and move the cell's
   inputs from the tie net to the nets of the fix. Its output drives the
   fix's load.
3. For a flop, take SI from the QN of the chain flop before it and drive the
   SI of the flop after it, join SE to the ``scan_en`` tree, and write the
   chain table again. Its clock stays on its leaf.
4. Reroute only the changed nets with the neighbouring wires held, as the
   ECO revision's script does, and sign the revision off again. No cell
   moves, so only metal and via layers change.


12. Revision ECO 2
==================

Revision ECO 2 is the ECO revision with a metal-only change of behaviour,
asked for by the driver software. Its pins, budgets, views, clock tree,
partitions and cells are those of the ECO revision, and the lane is the lane
of release 1.1.

12.1 What software sees
-----------------------

Two behaviours change, and nothing else (interface definition, section 12).
They are given below.

.. list-table:: Behaviours of ECO 2
   :header-rows: 1

   * - Behaviour
     - Base and ECO
     - ECO 2
   * - Accepted fill beat with ``lane_mask`` 0
     - Writes nothing, counts in ``FILL_COUNT``
     - The same, and sets ``ERROR.FILL_TARGET`` at E + 1
   * - ``STALL_COUNT``
     - Every cycle in which the queue occupancy is above 0 and no query
       leaves the queue
     - Only such cycles with dispatch enabled

A driver that writes a zero mask on purpose must clear ``ERROR.FILL_TARGET``
afterwards on ECO 2. A driver that reads ``STALL_COUNT`` across a period with
``CONTROL.ENABLE`` at 0 sees no count for that period on ECO 2.

12.2 Claimed cells
------------------

Ten spare cells of the top are claimed, in three clusters of the spine. No
cell is added, moved, resized or removed, and no spare flop is claimed, so
the 21 scan chains are unchanged. The claimed cells are given below, from the
claim table that the ECO 2 stage writes (``eco/nts_eco2_claims.tsv``).

.. list-table:: Claimed spare cells
   :header-rows: 1

   * - Cells
     - Cluster and place
     - Function
   * - ``spare_20_nand2x1_0``, ``spare_20_nand2x1_1``,
       ``spare_21_nand2x1_0``, ``spare_21_nand2x1_1``
     - 20 at (265.6, 131.0) um and 21 at (305.1, 131.0) um
     - Zero test of the lane mask, in pairs of bits
   * - ``spare_20_nor2x1_0``, ``spare_20_nor2x1_1``
     - 20
     - Zero test, halves of the mask
   * - ``spare_20_aoi22x1_0``, ``spare_20_invx1_0``
     - 20
     - Target error term, into the buffer chain to ``ERROR``
   * - ``spare_15_invx1_0``, ``spare_15_nor2x1_0``
     - 15 at (69.0, 131.0) um
     - Next state of the queue's stall register, gated by dispatch enable

The spare cells left in the top are given below, as the floorplan check
prints them on ECO 2's final layout. Every other cluster still holds its
whole mix, so 39 of the 42 clusters can serve a fix of any kind, and every
logic cell lies within 35.1 um of such a cluster. A cell further than 25 um
from a free spare of the kind it needs takes one from the next cluster.

.. list-table:: Free spare cells of the top after ECO 2
   :header-rows: 1

   * - Kind
     - Free
     - Farthest logic cell from a cluster with a free one
   * - ``NAND2x1``
     - 80 of 84
     - 35.1 um
   * - ``NOR2x1``
     - 81 of 84
     - 30.7 um
   * - ``INVx1``
     - 40 of 42
     - 30.9 um
   * - ``AOI22x1``
     - 41 of 42
     - 30.7 um
   * - Every other kind
     - all
     - 20.7 um

12.3 Masks
----------

The change is routed on M2 to M5. Its vias are on V1 to V4, and the landing
pads of its V1 vias are on M1, so the masks M1, V1, M2, V2, M3, V3, M4, V4
and M5 change. V5 to V8 and M6 to M9, the power grid among them, are
unchanged, and the sign-off configuration of ECO 2 holds them frozen against
the ECO revision. Only the 27 nets whose connections changed were rerouted.



13. Speed grade 1100 MHz
========================

The 1100 MHz speed grade is a faster build of revision ECO 2 for the same
place in the texture unit. It has ECO 2's behaviour (section 12.1), the ECO
revision's pins and the same 574.560 x 241.920 um outline, and it is closed at
a 909 ps core clock at SS. Its lane and top are built again from synthesis as
the levels ``nts_lane_1100`` and ``nts_1100``, whose modules keep the names
``nts_lane`` and ``nts``. The three 1000 MHz revisions are delivered as
before.

13.1 What changes
-----------------

The differences from revision ECO 2 that the integrator sees are given below.

.. list-table:: Grade against ECO 2
   :header-rows: 1

   * - Item
     - ECO 2
     - 1100 MHz grade
   * - ``clk`` period in the functional mode
     - 1.000 ns
     - 0.909 ns
   * - ``s_axi_aclk`` period, ``clk`` divided by 2
     - 2.000 ns
     - 1.818 ns
   * - Throughput of the block, 5 cycles a texel
     - 200 Mtexel/s
     - 220 Mtexel/s
   * - Latency bound, 68 cycles
     - 68.0 ns
     - 61.8 ns
   * - Threshold voltages of the cells
     - RVT and LVT
     - RVT, LVT and SLVT
   * - Lane partition
     - Base lane of release 1.1
     - Lane of the grade, built again

As in section 4, ``s_axi_aclk`` is generated outside the block with its
rising edges aligned to those of ``clk``. The block times the
paths between the two clocks with a 909 ps edge spacing. In scan shift both
clocks still run at 100 MHz.

13.2 What stays
---------------

The pins are those of the ECO revision (section 2.1), with the 74 result pins
on the east edge at the end of the spine on M4, from y = 102.96 to 138.96 um.
The grade's floorplan places them there from the start. Every other pin, the
port names and the behaviour are those of ECO 2.

The budgets outside the block are those of the ECO revision in picoseconds,
because the neighbours' paths to the pins are not retimed for this grade. The
shorter cycle is taken from the time inside the block, as given below.

.. list-table:: Port budgets of the grade
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``query_*``, in and out
     - ``clk``
     - 650 ps
     - 259 ps
   * - ``s_axi_*``, in and out
     - ``axi_clk``
     - 900 ps
     - 918 ps
   * - ``fill_*``, in and out
     - ``clk``
     - 500 ps
     - 409 ps
   * - ``result_*``, in and out
     - ``clk``
     - 500 ps
     - 409 ps

Every port has a minimum of 0 ps outside, and port delays count from the mean
clock arrival at the port registers, as in section 3. The clock limits of
section 4 hold unchanged in picoseconds: ``clk`` insertion delay at most
595 ps at SS, skew across the hierarchy at most 100 ps, and the mean
``axi_clk`` insertion within 100 ps of that of ``clk``.

The bumps, the feed points and the static drop budget of section 7 are
unchanged (1.0% in a lane, 2.0% at the top, 3% per rail). The IR-drop
analysis counts each SRAM at 3.3 mW (``fakeram7_256x32``) or 6.6 mW
(``fakeram_256x128``), the 1000 MHz figures scaled with the clock. The SRAM
views and the estimates that rest on them are those of section 8.

13.3 Power and leakage
----------------------

The grade's power is higher than ECO 2's, because the logic switches 10% more
often and the SLVT cells leak more than RVT and LVT cells. SLVT cells are at
most 25% of the cells of each level and of the block. The power at TT on the
testbench's workload, with its leakage and clock parts, and the SLVT share of
each level are given in the speed grade run record. The chip's power budget
should take the grade's figures from there, not from section 7. In the
grade's recorded sign-off runs (g1100-lane-6 and g1100-block-7) the block
took 321.6 mW at TT on the workload, against 293.4 mW for ECO 2, of which
316.1 mW are the SRAMs; SLVT is 10.0% of the lane's cells, 22.0% of the
top's and 11.5% of the block's.

13.4 Hand-off views
-------------------

``make views`` builds the grade's views with those of the three revisions,
and ``make views-1100`` builds the grade's alone. The views land in
``build/views/g1100/nts_lane_1100`` and ``build/views/g1100/nts_1100``, with
the files of section 9.1. The files carry the module names (``nts_lane.lef``,
``nts_SS.lib`` and so on), so that the grade replaces the 1000 MHz views
without a change to the chip's scripts. The merged GDS of each level holds
the layouts of the ASAP7 RVT, LVT and SLVT cells. The block's views are made
against the grade's own lane, whose views stand beside them.


14. Revision ECO 3
==================

Revision ECO 3 adds one read-only field for the driver, on both grades: as
``nts_eco3``, made on ECO 2's routed top at 1000 MHz, and as
``nts_1100_eco3``, made on the grade's routed top. Ports, pins, budgets,
views, clock trees, partitions and cells are those of its start revision,
and the lanes are those of release 1.3.

14.1 What software sees
-----------------------

``STATUS`` bits 12:9 read ``QUEUE_PEAK``, the largest queue occupancy since
the last core reset (interface definition, section 12.1). It never reads
below the occupancy field of the same read, it is cleared with the occupancy
by a core reset, and it is lost in scan shift with all other state. On every
other revision these bits read 0, so a driver that finds 0 in bits 12:9 after
a query has waited in the queue is on a revision without the field. No
other field, address, latency or throughput changes. A driver that sizes its
bursts by the peak should read it after a workload and before the next core
reset.

14.2 Claimed cells
------------------

The fix claims spare cells of the top only. No cell is added, moved, resized
or removed. Four spare flops hold the peak register, and each of them stands
in one of the top's ``clk`` scan chains, which grow from 580, 579, 579 and 579
flops to 581, 580, 580 and 580. The other 17 chains and the scan ports are
unchanged. The claim tables (``eco/nts_eco3_claims.tsv`` and
``eco/nts_1100_eco3_claims.tsv``) give each claimed cell, its kind, cluster
and place, its nets and its distance to what it drives. Most cells stand in
the clusters between the queue and the register block (0, 14, 1, 15 and 16
on the spine's west end), and the buffers of the longer scan links stand near
the chain flops that they follow.

.. list-table:: Claimed spare cells by grade
   :header-rows: 1

   * - Grade
     - Flops
     - Gates
     - Buffers
     - Clusters used
   * - 1000 MHz (``nts_eco3``)
     - 4
     - 33
     - 6
     - 0, 1, 3, 14, 15, 16
   * - 1100 MHz (``nts_1100_eco3``)
     - 4
     - 34
     - 6
     - 0, 1, 4, 14, 15, 16, 20

The spare cells that stay free are given below, as the floorplan check
prints them on each final layout. The clusters at the spine's west end have
given up most of their gates, so a later fix there takes cells from the next
clusters east, up to about 100 um away.

.. list-table:: Free spare cells of the top after ECO 3
   :header-rows: 1

   * - Kind
     - 1000 MHz, free of 84 or 42
     - 1100 MHz, free of 84 or 42
   * - ``NAND2x1``
     - 74
     - 76
   * - ``NOR2x1``
     - 72
     - 80
   * - ``INVx1``, ``INVx2``
     - 36, 38
     - 38, 39
   * - ``BUFx2``, ``BUFx4``
     - 40, 38
     - 40, 38
   * - ``AOI22x1``, ``OAI22x1``
     - 37, 38
     - 39, 38
   * - ``XOR2x1``, ``XNOR2x1``
     - 42, 40
     - 38, 38
   * - ``SDFHx1``
     - 80
     - 80

14.3 Masks
----------

On both grades the change is routed on M2 to M5, with vias on V1 to V4 and
the landing pads of the V1 vias on M1. The masks M1, V1, M2, V2, M3, V3, M4,
V4 and M5 therefore change, and V5 to V8 and M6 to M9, the power grid among
them, are unchanged. The sign-off configurations hold those layers, the base
layers, placement, pins and clock tree frozen against the start revision.

14.4 Hand-off views
-------------------

``make views`` builds the views of both ECO 3 revisions with the others, into
``build/views/eco3/nts`` and ``build/views/g1100-eco3/nts_1100``, beside
copies of each grade's lane views. Each top's Liberty and netlist carry the
new flops, and its SPEF the changed nets. The chip's scan test must use the
new chain lengths.


15. Revision B
==============

Revision B is the 1000 MHz block with the clock of each SRAM macro gated by
its accesses (specification, section 17), built from synthesis as
``nts_lane_b`` and ``nts_b``. It has the function, registers, pins, port
budgets, outline and floorplan of ECO 3 at 1000 MHz, so it is a drop-in
replacement for ``nts_eco3``: the chip's pins, constraints, scan ports and
driver do not change, and a driver that reads ``QUEUE_PEAK`` finds it in
``STATUS`` bits 12:9 as in section 14.1.

15.1 Power
----------

The power at TT on the workload is given below, from the sign-off runs with
``--record`` (runs lane-b-4 and revb-top-2 of the run table). The SRAM
figures rest on the typical-only views and are estimates. The power record
of revision B gives the figures by group and by macro.

.. list-table:: Power of revision B at TT, workload
   :header-rows: 1

   * - Level
     - Before
     - Revision B
     - Limit
   * - Lane
     - 36.12 mW (``nts_lane``)
     - 25.99 mW
     - 28.9 mW
   * - Block
     - 293.40 mW (``nts_eco3``)
     - 212.41 mW
     - 234.7 mW

The static drop at this power is 1.10% on VDD and 1.34% on VSS, lane and top
together, against 3% (``make checks-b``). The fixed 3 mW per latent bank and
6 mW per weight SRAM of section 7 are kept in the drop analysis.

15.2 Clock tree
---------------

Each SRAM clock pin is driven by a BUFx12f from its own clock gate, which
stands beside the macro's pin and is tapped from the lane's ungated tree.
The SRAM pins arrive with the lane's registers, so the lane's clock view and
the top's tree are built as before. Across the hierarchy at SS, ``clk``
reaches every sink, the 40 SRAM pins included, within 486.4 ps with 63.3 ps
of skew, and ``axi_clk`` is 4.5 ps from ``clk`` (``make checks-b``). In
``shift`` the test enable holds every gate open, so the SRAMs are clocked as
in the other revisions, and their contents are undefined after a shift.

15.3 Hand-off views
-------------------

``make views`` builds the views of revision B with the others, and ``make
views-b`` builds them alone, into ``build/views/b/nts_lane_b`` and
``build/views/b/nts_b``, with the files of section 9.1. The files carry the
module names, as the grade's do, so that revision B replaces the 1000 MHz
views without a change to the chip's scripts. The lane's Liberty times the
SRAMs behind their gates, and its LEF and pins equal those of ``nts_lane``.
The new spare clusters near the queue and the register block hold two more
scan flops and two more complex gates each (section 11).
