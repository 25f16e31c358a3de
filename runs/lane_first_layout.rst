======================================
Lane floorplan and placement, runs 1-4
======================================

1. Floorplan
============

The floorplan script sized the lane from its synthesized cells: a core of
126.144 x 84.240 um (312 rows, width over height 1.50) in a die of
130.464 x 88.560 um, with a 2.16 um margin that keeps the rows on the M2 and
M4 grids. Banks 0 and 1 stand MY at the west edge, bank 2 R0 26 um east of
them in the lower half, bank 3 R0 in the upper half with a 12 um gap east of
bank 2, and the weight SRAM R0 at the east edge. All 259 pins lie on M5 on the
south edge: query pins between the west bank column and bank 2, fill pins
east of bank 2, then ``rst_n``, ``scan_en``, ``scan_in``, ``clk`` and
``scan_out`` at the middle, and result pins under the MAC array. A 4 um strip
in front of each SRAM's pins is held to half density during placement, so
that hold buffers find room there later.

2. Power grid
=============

Before the RTL existed, the floorplan and grid were tried on a stand-in netlist
of the five SRAMs and a few hundred flops, which was never kept. With M1 and
M2 rails and M5 straps alone, the straps over the west bank column and over
the weight SRAM formed parts of their own, because those columns span the
whole core and carry no rails. A ring on M4 and M5 in the die margin, with
every strap extended to it, joins them. Every run since shows both supply nets
as one connected grid in ``flow/checks.tcl``.

3. Results
==========

Run 1 met timing at SS with ideal clocks. A global route of run 1's placement
then showed three edges over capacity, two of them in the die margin under
bank 2, where fill pins stood below the macro and their wires had to go round
it. The fill pins were moved east of bank 2 (run 2), and no pin stands below
a macro since. The three edges left are at bank 2's north-east corner, where
routes enter the 12 um gap between banks 2 and 3, and each is one track over::

    bbox = (46.1700, 46.7400) - (46.7400, 47.3100)
    bbox = (46.1700, 47.3100) - (46.7400, 47.8800)
    bbox = (45.6000, 43.8900) - (46.1700, 44.4600)

The figures of the four runs are given below (functional mode at SS, scan
flops, clock gates, OCV and uncertainty included).

.. list-table:: Placed lane
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Cells
   * - 1
     - First full run
     - +37.7
     - 0
     - +39.3
     - 3
     - 18,995
   * - 2
     - Fill pins east of bank 2
     - +35.5
     - 0
     - +35.8
     - 3
     - 18,873
   * - 3
     - Later RTL, port buffer on ``scan_en``
     - +47.0
     - 0
     - +36.0
     - 3
     - 18,845
   * - 4
     - Chains out and back from the south edge
     - +59.5
     - 0
     - +38.5
     - 2
     - 18,834

The utilization of run 4 is 54.8% (cells and SRAMs over the core). The two
chains hold 1,758 flops each and split the lane into a west and an east half;
each runs north from the south edge through one side of its half and returns
south through the other, so that both of its ends lie near its pins. The scan
enable reaches its flops through a buffer tree of at most 24 loads a net. No
SLVT cell is used: 68% of the cells are RVT and 32% LVT.

The tightest paths are in the RTL's arithmetic and pass with margin. In run 2
it was the fine grid coordinate of ``nts_lane_addr`` (``input_data[2]`` to
``stage1_fine_x0[2]``, 17 levels, of which 9 are full adders of the product
``u * 15``) at +35.5 ps; in run 3 it was the MAC product of ``nts_lane_mlp``
(``activation[25]`` to ``product[222]``, 20 levels) at +47.0 ps.

4. Not checked
==============

No clock tree, route, extraction or fast-corner timing exists yet, so hold is
shown with ideal clocks and the SRAM hold of about 50 ps is not yet judged.
The half-density strips are removed before legal placement, since taps stand
in them; whether they leave enough room for the hold buffers is open until
the clock tree is built.
