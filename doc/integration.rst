===============================
Ashburton-NTS integration notes
===============================

1. Delivery
===========

Ashburton-NTS is delivered as the block ``nts``, which contains eight placed
copies of the hardened lane partition ``nts_lane``. Two floorplan revisions of
the block are delivered. The partition is the same in both.

The views delivered for each level are given below.

.. list-table:: Delivered views
   :header-rows: 1

   * - View
     - ``nts``, each revision
     - ``nts_lane``
   * - GDS
     - Merged, with the partitions and SRAMs
     - Merged, with its SRAMs
   * - LEF
     - Abstract with pins and obstructions
     - Abstract with pins and obstructions
   * - Liberty
     - SS, TT and FF
     - SS, TT and FF
   * - Netlist
     - Routed Verilog, partitions as instances
     - Routed Verilog
   * - SPEF
     - One extraction, the kit having one set of RC rules
     - One extraction
   * - SDC
     - ``func`` and ``shift`` modes
     - ``func`` and ``shift`` modes

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The SRAMs have a typical view only, so the figures that rest on their timing
are estimates.


2. Ports and pins
=================

The ports are defined in the Ashburton-NTS interface definition, section 2.
The edge of each interface, the pin layers and the pin orders are given in the
Ashburton-NTS specification, sections 6.3 and 6.5.

Every data and handshake port is registered at the block edge. The budgets
outside the block are given in the specification, section 9.1.


3. Clocks
=========

``s_axi_aclk`` must be ``clk`` divided by 2, generated outside the block, with
its rising edges aligned to rising edges of ``clk``. The block times all
paths between the two clocks as synchronous with a 1 ns edge spacing, and it
balances its own ``axi_clk`` tree to the core clock within 100 ps. Any offset
between the two clocks at the block pins adds to that and must be covered in
the chip's timing. In scan shift both clocks run at 100 MHz.

The insertion delay from the ``clk`` pin to every core sink is at most 595 ps
at SS, and the skew across the hierarchy at most 100 ps. These are the figures
that the neighbours' budgets assume.


4. Reset
========

The reset rules are given below.

* ``rst_n`` must stay low for at least 8 ``clk`` cycles.
* Both resets must follow scan shift, and the SRAMs must be filled again.
* The query sender must hold its credit count at zero while ``rst_n`` is low,
  and count ``query_credit`` pulses from the first cycle after edge R, the
  first edge that samples ``rst_n`` high. The first initial credit can come in
  the cycle after edge R+2 (interface definition, section 3.3).

A sender that leaves reset later than the block loses initial credits,
and one that leaves it 13 or more cycles later never sends a query. The sender
rule should therefore be asserted in the chip's integration simulation: no
``query_valid`` without a credit counted from edge R, and the sender counting
by the cycle after edge R+2.


5. Fills and software
=====================

A query reads the contents written by every fill beat sampled at the same edge
or earlier. A fill is not ordered against queries already in flight, so
software must not rewrite a tile or a material set that queries in flight use
(interface definition, section 4.2). A material set takes words of the weight
SRAM and words 240 to 254 of the latent banks, and both must be written before
a query uses the set.

The SRAM contents survive a core reset. They are undefined after power-up and
after scan shift.


6. Floorplan revisions
======================

The two revisions are given below. The partitions, macros and clock tree are
the same in both, and the ECO revision changes at most 500 top-level cells.

.. list-table:: Floorplan revisions
   :header-rows: 1

   * - Revision
     - Result pins
     - Fill and result budgets outside the block
   * - Base
     - South edge, east end
     - 400 ps
   * - ECO
     - East edge, at the end of the spine
     - 500 ps

Both revisions close the fill and result ports at 500 ps inside the block, so
either budget holds for either revision.


7. Power
========

The block is planned at about 214 mW (specification, section 8.2). It assumes
bumps above the block, 50 um apart for each rail, with its sign-off feed
points on the M9 straps under each bump. The 3% static drop per rail is split
into 1.0% inside a partition and 2.0% at the top. The drop in the chip's grid
above the bumps is not part of this budget.


8. What the Liberty views leave out
===================================

The Liberty views of ``nts`` model the paths between the block pins and the
port registers, at each corner. They contain no internal path. Register paths
inside the top, between the top and the partitions, and inside the
partitions are closed in the block's own sign-off. The top's sign-off reads
the partition's Liberty view, which leaves out the paths inside the partition,
so the project times the whole block flat across the hierarchy with a script
of its own, from each level's netlist and parasitics.
