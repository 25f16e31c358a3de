===========================
Ashburton-NTS specification
===========================

1. Design
=========

Ashburton-NTS is the neural texture decompression sampler of one GPU texture
unit. For each texture query it reads a bilinear footprint of 4-bit latent
vectors at two grid resolutions, interpolates them into 16 INT8 features,
evaluates a 16-32-4 MLP with INT8 weights and 24-bit accumulators, and returns
four FP16 channels with the query's tag. Results leave in query order.

The block is built in ASAP7 for 1.0 GHz at the slow corner, and a speed grade
at 1.1 GHz in the same outline is described in section 15. It consists of a
top level and eight copies of one hardened lane partition, about 214,000
placed cells and 40 SRAM macros in all. The ports, registers, memory layouts
and arithmetic are defined in the Ashburton-NTS interface definition. This
specification describes how the block implements them.

Queries enter at the west end into an 8-entry queue. The dispatcher sends each
valid query to a lane with a free slot, in round-robin order, and allocates an
entry of the result collector for it. In the lane, the address generator forms
the grid coordinates and bank addresses of both levels, the gather reads five
rows of the four latent banks, and the interpolator forms the 16 features. The
MLP then computes 32 hidden and 4 output values on N MAC columns, and the
requantizer converts the outputs to FP16. Each lane returns its result with a
sequence number to the collector at the east end, which releases results in
query order to the result port.

Fill beats from the L1 texture cache enter on the north edge and pass through
one register stage that drives all eight lanes. The AXI4-Lite registers sit at
the west end on their own clock.


2. Levels and units
===================

2.1 Levels
----------

The block has two levels. Their names are used by the RTL, the constraints,
the flow and the sign-off configurations.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Estimate
   * - Block
     - ``nts``
     - 1
     - Query queue, dispatcher, fill distribution, result collector,
       registers, reset tree
     - 14,000 cells
   * - Partition
     - ``nts_lane``
     - 8 (``u_lane_0`` to ``u_lane_7``)
     - One lane
     - 25,000 cells and 5 SRAMs

The partition ports are listed in the Ashburton-NTS interface definition,
section 10. Every partition port is registered inside the lane.

2.2 Top units
-------------

The top units are placed in the spine in data-flow order, as given below.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Function
     - Place in the spine
   * - ``nts_query_in``
     - Port registers, 8-entry queue, credit register, initial credits
     - West end
   * - ``nts_regs``
     - AXI4-Lite subordinate, registers on ``axi_clk``
     - West end
   * - ``nts_dispatch``
     - Round-robin choice among lanes with a free slot, collector entry
       allocation, lane query bus
     - Centre
   * - ``nts_fill``
     - Fill port registers, lane mask decode, one register stage to all lanes
     - Centre, below the fill pins
   * - ``nts_collect``
     - 16-entry reorder buffer indexed by sequence number, in-order release,
       output skid buffer, port registers
     - East end
   * - ``nts_reset``
     - Registered reset tree of the top, one reset register per lane
     - Centre

Each lane has two query slots. The dispatcher keeps a slot count for each
lane, which the lane's one-cycle ``lane_query_free`` pulse returns, so no
ready signal crosses the spine combinationally. A query leaves the queue when
the queue is not empty, a collector entry is free, ``CONTROL.ENABLE`` is set,
and, for a valid query, some lane has a free slot. An invalid query is not
sent to a lane. Its collector entry is written with its NaN result at once.
The collector keeps each query's tag, so the lane carries only the 4-bit
sequence number. The queue bypasses its storage when it is empty.

2.3 Lane units
--------------

Each lane contains the units and memories given below.

.. list-table:: Lane units
   :header-rows: 1

   * - Unit
     - Function
   * - ``nts_lane_addr``
     - Grid coordinates of both levels, 8-bit fractions, one bank address per
       parity class and level
   * - ``nts_lane_gather``
     - Reads of the four latent banks, fill stalls, sorting of words into
       corners
   * - ``nts_lane_interp``
     - Bilinear weights, 8 channels per level, INT8 features
   * - ``nts_lane_mlp``
     - Double-buffered feature register with row valid bits, weight
       sequencer, N MAC columns, ReLU and requantization of the hidden layer,
       hidden buffer, partial-sum reduction
   * - ``nts_lane_requant``
     - Output bias, scaling by the set's power of two, FP16 conversion
   * - ``nts_lane_fill``
     - Lane fill registers, SRAM write ports, stall signals
   * - ``nts_sram_latent``
     - Wrapper of ``fakeram7_256x32``, four per lane (latent banks 0 to 3)
   * - ``nts_sram_weight``
     - Wrapper of ``fakeram_256x128``, one per lane (weight SRAM)
   * - ``nts_clock_gate``
     - Wrapper of the ASAP7 integrated clock gate

The kit's simulation models of the two SRAMs OR each write into the old word
and drive X after a cycle without ``ce_in``. Simulation therefore uses the
project's own models, which have the same pins, and the sign-off
configurations name them.


3. Clocks and modes
===================

3.1 Clocks
----------

The block has two clocks, given below. They are synchronous and are timed
together, and no input is asynchronous.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - ``clk``
     - 1.000 ns
     - 10.0 ns
     - Texture unit clock
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 2.000 ns
     - 10.0 ns
     - ``clk`` divided by 2 outside the block, rising edges aligned

Paths between the two clocks are timed as synchronous paths with a 1 ns edge
spacing, and they have no synchronizers. ``CONTROL`` on ``axi_clk`` drives the
dispatcher, and the flags and counters on ``clk`` are read on ``axi_clk``. A
register write on ``axi_clk`` is seen at two core edges, so the ``ERROR``
clear is cut to a single-cycle pulse in the core domain, and a flag's set
takes priority over its clear (Ashburton-NTS interface definition, section
7.3).

3.2 Modes
---------

The functional mode ``func`` holds ``scan_en`` at 0 by case analysis, and the
scan shift mode ``shift`` holds it at 1. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both modes.

On-chip variation is covered by derates of 5%, early and late, on cells and
nets. The SRAMs have a typical view only, which is used at every corner, so
their instances carry 10%, early and late.

3.3 Corners
-----------

The block is timed at the three ASAP7 corners given below.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - Setup at 1.0 GHz, hold, clock tree budgets
   * - TT
     - 0.70 V
     - 25 C
     - Views for integration
   * - FF
     - 0.77 V
     - 0 C
     - Hold


4. Reset
========

4.1 Reset in normal operation
-----------------------------

Both resets are asserted together at power-up and after scan shift. Every flop
has a synchronous reset or none, because the ASAP7 scan flops have no
asynchronous reset.

``rst_n`` is low for at least 8 ``clk`` cycles. ``nts_reset`` distributes it
through a registered tree of at most three stages, with one reset register for
each lane. The minimum width lets the reset reach the end of the tree and the
port registers before it is released, so that no stale credit or result
leaves after a short pulse.

The port-facing flops (``query_credit``, ``fill_tready``, ``result_valid`` and
the queue write) take their reset from the first register of the tree. They
are therefore low from the second cycle of a reset. Once every lane is out of
reset, ``fill_tready`` rises and the eight initial credits follow, with the
bounds given in the Ashburton-NTS interface definition, sections 3.3 and 8.1.
A returned credit takes priority over an initial one, so that the 3-cycle
credit bound also holds right after reset.

``s_axi_aresetn`` resets the AXI4-Lite logic and ``CONTROL``, whose
``ENABLE`` bit returns to 1. The AXI flops take it from the port without a
register.

4.2 Core reset alone
--------------------

A core reset clears every query and result in flight, the queue, the error
flags and the counters. A query that arrives during the reset is dropped
without a flag (interface definition, section 3.3).

The latent banks and the weight SRAMs keep their contents. A fill beat can be
accepted in the cycle in which a reset starts, before ``fill_tready`` falls.
The valid flops of the fill pipeline have no reset and load from the fill
handshake, so such a beat drains into its SRAMs during the reset, and the
pipeline is empty by the time ``fill_tready`` rises.

The register domain keeps running. Accesses to ``ID`` and ``CONTROL``
complete. The AXI ready outputs stay low for registers on ``clk`` until the
core domain has left reset, and the access then completes.

4.3 Register reset alone
------------------------

A register reset affects only the AXI4-Lite logic and ``CONTROL``. Queries,
fills and results keep flowing. The AXI valid and ready outputs are low from
the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low. Note that
``ENABLE`` returns to 1, so dispatch resumes if software had stopped it.

4.4 Scan shift
--------------

Scan shift destroys the functional state of both domains. The SRAM write
enables are not blocked during shift, so the SRAM contents must also be taken
as lost. Both resets must follow scan shift, and the latent banks and weight
SRAMs must be filled again. The scan shift simulation and the four-state reset
simulation apply both resets.


5. Lane computation
===================

5.1 Gathered rows
-----------------

A query reads five rows of the latent banks, one row per cycle, in the order
given below. A row is one word from each bank. The MLP constants are kept in
the latent banks because the weight SRAM is read in each MAC cycle and has no
cycle to spare. The addresses and fields are given in the Ashburton-NTS
interface definition, sections 5.1 and 5.2.

.. list-table:: Gathered rows of a query with set s
   :header-rows: 1

   * - Order
     - Row
     - Word
     - Used for
   * - 1
     - Fine level
     - Footprint of the fine grid
     - Features 0 to 7
   * - 2
     - Parameters
     - 252 + (s div 2), two of the banks
     - Output biases, hidden shift, bias shift, output exponent
   * - 3
     - First bias row
     - 240 + 2s
     - Hidden biases of neurons 0 to 15
   * - 4
     - Coarse level
     - Footprint of the coarse grid
     - Features 8 to 15
   * - 5
     - Second bias row
     - 241 + 2s
     - Hidden biases of neurons 16 to 31

Fills delay these reads (interface definition, section 4.2). A latent fill
beat for the lane takes the banks, and a weight beat the weight SRAM, at the
third edge after the edge that accepts it. The gather reads no row at a latent
beat's edge, and no MAC cycle issues at a weight beat's edge. The rows of a
query in an idle lane are read in order at the free edges from edge E + 5 on,
where E is the edge that samples the query at the query port. A burst
therefore delays the row that it meets, and every later row of the query, by
its length.

Each row has a valid bit in the MLP's slot, set when the row is written and
cleared at the query's last issue. A constant row (parameters, bias rows) is
present for a weight read 2 edges after its latent read, and a latent row 4
edges after it, because the corner sort and the two interpolation stages lie
between. MAC cycles are counted from 0 at the first issue of the query. The
MAC cycles below hold issue until the rows given are present, and no other
MAC cycle waits for a row.

.. list-table:: MLP issue holds
   :header-rows: 1

   * - MAC cycle
     - N = 16
     - N = 8
     - Rows that must be present
   * - Input 0 of the first layer-1 pass
     - 0
     - 0
     - Fine level, parameters, first bias row
   * - Input 8 of every layer-1 pass
     - 8, 24
     - 8, 24, 40, 56
     - Coarse level
   * - Input 0 of the first pass over hidden neurons 16 to 31
     - 16
     - 32
     - Second bias row

A held MAC cycle is issued at the first edge at which its rows are present and
no weight fill takes the weight SRAM. The coarse level stays present once
written, so only input 8 of the first pass can hold.

Without fills the weight read of MAC cycle 0 is at E + 9, as soon as the
fine level and the first bias row are present. The coarse level is present at E + 12 and the
second bias row at E + 11, both before their first use, so no hold is taken.
A burst of k latent beats that starts at the read of the coarse level (beats
accepted from E + 5 on) holds MAC cycle 8 for k - 5 cycles when k is 6 or
more. A burst of k beats against the second bias row (beats from E + 6 on)
holds MAC cycle 256/N for k - 256/N + 2 cycles when k is 256/N - 1 or more
(15 at N = 16). The result is offered at the ninth edge after the last weight
read, so a hold lengthens the query's latency by exactly the cycles held.
The reference model gives these edges for any fill beats around a query in
an idle lane, and the testbench checks them at N = 16 for both rows.

5.2 MAC schedule
----------------

A MAC column multiplies a signed INT8 weight by a signed INT8 activation into
a product register, and the next cycle adds the product into a 24-bit
accumulator. The weight SRAM is read once per MAC cycle, and its 128-bit word
feeds all N columns. A layer-1 pass issues inputs 0 to 15 in 16 cycles for N
hidden neurons. Its first accumulate adds the shifted hidden bias in
place of the feedback. The read-out register takes each pass's sum from the
adder at the pass's last accumulate, two cycles after its last issue, whatever
follows. The last query of an idle lane therefore also completes.

Layer 2 starts from zero. Each pass reads words 32 to 39 of the set in 8
cycles, and the partial sums are reduced and the output biases added after
the last pass. Words 32 to 35 use only hidden neurons 0 to 15, so layer 2
starts in the cycle after the last layer-1 issue. Each hidden neuron must
reach the hidden buffer before the first layer-2 word that uses it is issued.

The schedule for both values of N is given below.

.. list-table:: MAC cycles per query
   :header-rows: 1

   * - Step
     - N = 16
     - N = 8
   * - Layer-1 passes of 16 cycles
     - 2
     - 4 (each word used twice, bytes 0 to 7 then 8 to 15)
   * - Layer-1 cycles
     - 32
     - 64
   * - Layer-2 passes of 8 cycles
     - 1
     - 2 (bytes 0 to 7, then bytes 8 to 15, accumulated across both)
   * - Layer-2 cycles
     - 8
     - 16
   * - MAC cycles and weight reads, 640/N
     - 40
     - 80

The next query of the lane starts its first issue in the cycle after the last
issue of the current one. Its rows are gathered during the current query's MAC
cycles, in about 10 of them.

5.3 Latency
-----------

The planned latency from the query port to the result port, without
contention, is given below.

.. list-table:: Planned latency
   :header-rows: 1

   * - Step
     - Cycles
   * - Query port register, dispatch register, lane input register
     - 3
   * - Address generation
     - 2
   * - Latent read (address into the SRAM, data register)
     - 2
   * - Interpolation of the fine level
     - 2
   * - MLP issue, then product, accumulate and read-out
     - 640/N + 3
   * - Reduction and bias, FP16 conversion
     - 3
   * - Collector entry, result port register
     - 2
   * - Total
     - 17 + 640/N (57 at N = 16)

The bound is 28 + 640/N (interface definition, section 3.4), which leaves 11
spare cycles. Pipeline stages added later for long top-level wires may take at
most 9 of them. The other 2 stay in reserve, so that the ECO can still add a
register stage.

5.4 Throughput
--------------

A lane returns one result every 640/N cycles, and the eight lanes together
return one every 80/N cycles (5 at N = 16). The dispatcher sends at most one
query and the collector releases at most one result in each cycle, which is
well above this rate. The 16 collector entries match the 16 lane slots. The
measurement window is defined in the interface definition, section 3.4.


6. Floorplan
============

6.1 Partition size
------------------

The partition core is sized from the estimated cell area, the SRAM area and
the starting utilization of 54%, counting standard cells and macros over the
core area. The derivation is given below.

.. list-table:: Partition core
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, 25,000 at 0.12 um2 on average
     - 3,000 um2
   * - Latent banks, 4 of 8.36 x 42.0 um
     - 1,404 um2
   * - Weight SRAM, 16.72 x 84.0 um
     - 1,404 um2
   * - Cells and macros
     - 5,809 um2
   * - Core area at 54%
     - 10,757 um2
   * - Core height, 312 rows of 0.27 um
     - 84.24 um
   * - Core width, 10,757 / 84.24, rounded up
     - 128 um
   * - Utilization at 128 x 84.24 um
     - 53.9%

The weight SRAM is 84.0 um tall, so the core needs at least 312 rows. The core
is kept at that minimum, which gives 128 x 84.24 um and an aspect ratio of
about 3:2. The first synthesis corrects the width. A margin of about 2 um on
each side, rounded to the row and track grids, gives a partition outline of
about 132 x 88 um.

6.2 Macro placement
-------------------

The partition routes only M1 to M5, and the SRAMs block M1 to M4. Over a macro
only M5, which is vertical, is free, so a column of macros that spans the core
height cuts all east-west routes. Such a column is placed only at the west
or east edge. The SRAM pins are on the west side of an unrotated macro. Each
macro is placed so that its pins face the logic that uses them, as given
below. Distances are from the west edge of the core.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
     - Pins face
   * - Latent banks 0 and 1
     - MY
     - Stacked at the west edge, full height (x = 0)
     - East, the address, gather and interpolation logic
   * - Latent bank 2
     - R0
     - Lower half, about 26 um east of banks 0 and 1 (x = 34.4 um)
     - West, the same logic
   * - Latent bank 3
     - R0
     - Upper half, about 12 um east of bank 2's east edge (x = 54.7 um)
     - West, the same logic
   * - Weight SRAM
     - R0
     - East edge, full height (x = 111.3 um)
     - West, the MAC array

Banks 2 and 3 are staggered so that no interior column blocks the core. The
12 um gap between them carries the feature, fill and clock routes from the
front end to the MLP, which lies between bank 3 and the weight SRAM.

6.3 Partition pins
------------------

All partition pins are on the south edge of the partition, on M5, in
data-flow order from west to east. The groups are given
below.

.. list-table:: Partition pin groups
   :header-rows: 1

   * - Group
     - Pins
     - Place on the south edge
   * - Query
     - ``lane_query_valid``, ``lane_query_data``, ``lane_query_free``
     - Below the front end
   * - Fill
     - ``lane_fill_*``
     - Middle, west of the centre
   * - Clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - Centre, ``clk`` at the centre
   * - Result
     - ``lane_result_*``
     - Below the MLP

6.4 Block outline
-----------------

The eight partitions stand in two rows of four, with channels between them
and a spine between the rows for the top logic. North-row partitions are
placed R0 and south-row partitions MX, so that the pin edge of every partition
faces the spine. The outline was set at RTL freeze from the measured partition
outline of 130.464 x 88.560 um, and is derived below. Placement positions
snap to a 0.432 um grid across and a 2.16 um grid up the die.

.. list-table:: Block outline
   :header-rows: 1

   * - Item
     - Value
   * - Four partitions across, 4 x 130.464 um
     - 521.856 um
   * - Three channels, 3 x 10.368 um
     - 31.104 um
   * - Two partition rows, 2 x 88.560 um
     - 177.120 um
   * - Spine
     - 43.200 um
   * - Edge margin on each side, 2 x 10.8 um
     - 21.600 um
   * - Die, 574.560 x 241.920 um
     - 138,998 um2

Each part has its size for the following reasons.

* The channels are 10 um rounded up to the placement grid. They carry the
  fill bus and the clock from the north pins down to the spine, and hold no
  rows, so they are kept as narrow as those wires allow. The plan allows up
  to 12 um.
* The spine is sized for its wires rather than its cells. The top's cells
  take 3,102 um2 (run block-15), 13% of the spine's 23,900 um2. Just west of the
  easternmost partitions, about 620 nets cross the spine: the results of six
  lanes (414), the fill bus (140), the lane query bus (41) and the valid and
  free signals. 42 um rounded up to the 2.16 um grid gives 43.2 um, about
  900 horizontal tracks on M4 and 675 on M6.
* The edge margin is five 2.16 um rows. It holds the block pins and their
  routes outside the partitions: the result pins on the south edge at the east
  end, the fill and clock pins on the north edge above the centre channel, and
  the west pins along the spine.

The locked goal on the die area is at most 139,500 um2.

6.5 Block pins
--------------

Each interface sits on one edge of the block, as given below. Pins are on the
horizontal layers M4 and M6 on the west and east edges, and on the vertical
layers M5 and M7 on the north and south edges.

.. list-table:: Block pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place
   * - West
     - ``query_*``, ``s_axi_*``, ``s_axi_aclk``, ``s_axi_aresetn``,
       ``scan_*``
     - 217
     - Along the spine, next to the port registers
   * - North
     - ``fill_*``, ``clk``, ``rst_n``
     - 151
     - Above the channel between the second and third partitions
   * - South, base revision
     - ``result_*``
     - 74
     - East end
   * - East, ECO revision
     - ``result_*``
     - 74
     - End of the spine, next to the same output registers

The query port leaves 350 ps inside the block on each side, so its capture and
credit registers sit at the west edge. The dispatcher at the centre is one
register stage further and reaches all eight partitions from there. The fill
registers sit in the spine below the fill pins, and the collector and result
registers at the east end.

6.6 Routing layers
------------------

The layers are assigned as given below.

.. list-table:: Routing layers
   :header-rows: 1

   * - Layers
     - Partition
     - Top
   * - M1 to M5
     - Signals, M1 and M2 rails, M5 straps
     - Signals in the spine and channels
   * - M6 and M7
     - Not used
     - Signals, straps over the whole block
   * - M8 and M9
     - Not used
     - Power mesh only


6.7 Spare cells
---------------

Both levels carry tied-off spare cells, so that a logic fix after the base
layers are fixed changes metal and vias only. The flow places them as fixed
clusters after the first global placement and then places the logic again
round them. The RTL does not contain them. Every cluster holds the cells
given below, all RVT, with the scan flop that the chains use.

.. list-table:: Spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Typical use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - Gating a valid or an enable, a small compare
   * - ``INVx1``, ``INVx2``
     - 1 each
     - Inverting a control bit
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - Repairing a load or a slow net
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - Selecting between two bits
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - Comparing or inverting under control
   * - ``SDFHx1``
     - 2
     - One register bit each
   * - ``TIELOx1``
     - 2
     - Tie-off of the cluster's inputs

A cluster is 16 cells and 2.1 um2 in two rows, about 4 um wide. Its
instances are named ``spare_NN_KIND_I``, where NN is the cluster, so that an
ECO script and the checks find them by name.

Every logic cell must lie within 25 um of a cluster. Clusters stand on a
regular grid over each band of rows that holds logic: the lane's core between
the macros, and the top's spine with its west capture and east collector
regions, and the rows above the north partitions. A grid with steps of px
across and py up leaves no point further than half its diagonal from a site,
and a cluster moves at most about 1.5 um from its site to a legal place. The
settings give the largest step of each level, 25 um in the lane and 40 um in
the top. The spine is 41 um tall, so it gets two rows of sites 20.5 um apart,
and 40 um across keeps the half diagonal at 22.3 um, inside the reach with
the shift. In the lane a step of 40 um would give only 9 clusters, 0.7% of
its cells, so its step is 25 um. The grids of the levels are given below.

.. list-table:: Spare cluster grids
   :header-rows: 1

   * - Band
     - Extent
     - Grid
     - Steps
     - Half diagonal
   * - Lane core
     - 98.9 x 84.2 um
     - 4 x 4
     - 24.7 x 21.1 um
     - 16.2 um
   * - Top spine
     - 552.8 x 41.0 um
     - 14 x 2
     - 39.5 x 20.5 um
     - 22.3 um
   * - Top rows above the north partitions
     - 552.8 x 1.1 um
     - 14 x 1
     - 39.5 x 1.1 um
     - 19.8 um

The lane thus has 16 clusters (256 cells) and the top 42 (672 cells), about
1.3% and 2.9% of each level's placed cells. A cluster takes the legal place
nearest its site, clear of the macros, their halos and the taps. The whole
north band is covered, since repair and clock tree buffers stand along it
wherever the fill and clock nets run.

Inputs are tied low by the two tie cells of the cluster, in turn, and outputs
are left open. The spare flops hang on ``clk`` ahead of the tree, so the tree
builder balances them as sinks of the ungated register tree. A flop with a
tied clock would stand unclocked in the timer. Their D, SI and SE are tied
low, so they capture 0 in every mode and stay out of the scan chains.

A spare flop that an ECO takes joins the scan chain of the flops next to it,
on the same clock. Its SI is taken from the QN of one chain flop and its QN
drives the SI of the next, SE joins the ``scan_en`` tree, and the chain table
of the scan shift simulation is written again. Its clock stays on its leaf.
A spare gate is joined by moving its inputs from the tie net to the nets of
the fix and by routing its output, with no cell moved.


7. Clock tree
=============

The ``clk`` trunk runs from the north pin down the centre channel to the
spine. From there an H-tree reaches the eight partition clock pins and the
top's leaf clusters. The clock pins of a north and a south partition face
each other across the spine at x = 66, 208, 350 and 492 um. The trunk enters
at x = 279 um, splits to x = 137 and 421 um, and each branch splits again to
the four pin pairs.

The insertion delay at SS is budgeted as given below. It counts to every core
sink, SRAM clock pins included.

.. list-table:: Clock insertion delay at SS
   :header-rows: 1

   * - Part
     - Delay
   * - Top trunk and H-tree, to a partition clock pin
     - about 300 ps
   * - Inside a partition, to its registers and SRAMs
     - about 250 ps
   * - Total
     - about 550 ps
   * - Limit
     - 595 ps

The top's registers are delayed to match the partitions' registers. Skew
across the hierarchy must be at most 100 ps. The limits of 595 ps and 100 ps
are assumed by the neighbours' budgets, and both are measured flat by a
project script.

``axi_clk`` has its own tree at the west end, balanced to the core clock's
insertion delay within 100 ps. Paths between the two clocks thus keep their
1 ns edge spacing without large hold delays.


8. Power grid and IR drop
=========================

8.1 Grid
--------

The partitions use M1 and M2 rails and M5 straps. The M5 straps cross the
SRAMs and connect to their M4 supply pins. The partition supply pins are on
M5. The top adds M6 and M7 straps over the whole block and a mesh on M8 and
M9.

The partition's M5 straps are 0.12 um wide, 2.7 um apart for each rail, so
each partition has 48 supply pins a rail. Where a top M6 strap crosses a pin,
the via has only two cuts, and at 5.4 um each via near the middle of a
partition carried about 2 mA, which alone took most of the top's share of the
drop. Wider straps would give more cuts, but their M4 to M5 vias leave pads on
the SRAM pins that break the kit's M4 width rule.

The texture unit feeds the block from bumps above it, 50 um apart for each
rail, which gives about 44 bumps per rail over the block. The sign-off feed
points are on the M9 straps under each bump.

8.2 Power estimate
------------------

The power is estimated as given below. The SRAM figures are the values fixed
per macro for the IR-drop analysis. The logic figures are estimates, which the
workload run's activity replaces.

.. list-table:: Power estimate
   :header-rows: 1

   * - Item
     - Power
   * - Latent banks, 4 x 3 mW
     - 12 mW
   * - Weight SRAM
     - 6 mW
   * - Lane logic, 25,000 cells
     - about 8 mW
   * - One lane
     - about 26 mW
   * - Eight lanes
     - about 208 mW
   * - Top logic, 14,000 cells
     - about 6 mW
   * - Block
     - about 214 mW

Over the block's 0.124 mm2 this is about 1.7 W/mm2, and about 2.2 W/mm2 over a
partition's outline. At 0.63 V the block draws about 340 mA, about 8 mA per
bump, and a lane about 41 mA.

8.3 Static drop
---------------

The drops of the two levels add, so the 3% static drop per rail is split
between them as given below.

.. list-table:: Static IR drop budget per rail
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - Inside a partition, from its M5 pins
     - 1.0%
     - 6.3 mV
   * - Top, from the bumps to the partition pins and top cells
     - 2.0%
     - 12.6 mV
   * - Total
     - 3.0%
     - 18.9 mV


9. Timing budgets
=================

9.1 Block ports
---------------

Every data and handshake port of the block is registered at its edge.
``s_axi_aresetn`` and ``scan_en`` are the exceptions. Port delays count from
the mean clock arrival at the port registers. The budgets are given below.

.. list-table:: Block port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``query_*``, in and out
     - ``clk``
     - 650 ps
     - 350 ps
   * - ``s_axi_*``, in and out
     - ``axi_clk``
     - 900 ps
     - 1,100 ps
   * - ``fill_*``, in and out
     - ``clk``
     - 400 ps, 500 ps in the ECO revision
     - 500 ps
   * - ``result_*``, in and out
     - ``clk``
     - 400 ps, 500 ps in the ECO revision
     - 500 ps

The fill and result ports are constrained at 500 ps from the first run, which
is tighter than the base budget, so that the ECO does not change their timing.
``rst_n`` has no outside budget and is constrained at 500 ps as well. The scan
ports are constrained at 100 ps outside the block in the functional mode.

9.2 Partition ports
-------------------

A partition port gives 600 ps of the cycle to the top and 400 ps to the
partition. The fill register stage in the spine drives the fill registers of
all eight lanes within the top's 600 ps, and each lane's fill registers drive
its five SRAMs.

9.3 SRAMs
---------

The SRAM timing is taken from the typical view with the 10% derate, as given
below. These figures, and the results that rest on them, are estimates.

.. list-table:: SRAM timing at each corner
   :header-rows: 1

   * - Arc
     - Typical view
     - Late
     - Early
   * - Clock to read data
     - 218 ps
     - 240 ps
     - 196 ps
   * - Setup of address, data and enables
     - 50 ps
     - 50 ps
     - 50 ps
   * - Hold of address, data and enables
     - 50 ps
     - 50 ps
     - 50 ps

The 50 ps hold needs room for hold buffers near the SRAM pins on all paths
into an SRAM. Inside the lane, the weight SRAM's read data feeds the MAC
columns in the cycle after the read, and each accumulator closes in one cycle.


10. Scan and clock gating
=========================

All flops are scan flops. The 21 chains are assigned as given in the
interface definition, section 9: two per lane, four at the top on ``clk``, and
one at the top on ``axi_clk``. Each chain has a block port pair and stays on
one clock. The chains are stitched by location after the first global
placement. ASAP7 scan flops have only an inverted output, so each chain
inverts its data once per flop, and the scan shift simulation accounts for
it. ``scan_en`` is distributed by a buffer tree.

Every unit that can be idle is clock gated through ``nts_clock_gate``. Its
test enable is ``scan_en``, so all gated clocks run in shift.


11. ECO
=======

The texture unit's next floorplan moves the result bus to the east edge and
tightens the fill and result budgets to 500 ps. Both revisions are delivered.

The ECO is a script on the routed base database. The partitions, the macros
and the clock tree are frozen. The ECO moves the 74 result pins to the east
edge at the end of the spine, re-routes their nets, and adds, resizes or
moves at most 500 top-level cells. The collector and its output registers
already sit at the east end, and the fill and result paths already close at
500 ps, so no RTL change is planned.

If an RTL change is needed, it is a register stage. Each new flop joins an
existing clock leaf and scan chain, and the stage fits in the 2 reserved
latency cycles. The ECO's result is proved equivalent to the base RTL, or to
the RTL patch if it adds a register, and is signed off again. Its record gives
the count of cells it disturbed.

11.1 Revision ECO 2
-------------------

Revision ECO 2 is a functional change made after the base layers are fixed.
A fill beat with a lane mask of zero sets ``ERROR.FILL_TARGET``, and
``STALL_COUNT`` leaves out cycles with dispatch disabled (interface
definition, section 12). The change is an RTL patch in ``eco/``, applied by
make to copies of the three files that it touches, and a script on the ECO
revision's routed database. That script claims spare cells of the top, moves
their inputs from the tie nets to the nets of the fix, drives the loads of the
fix from their outputs, and routes only the changed nets while every other
wire is held. No cell is added, moved, resized or removed. The ECO revision's
final DEF is taken only if its sha256 equals the one recorded for release 1.1.

The patch changes the next state of two registers, ``u_regs.error_flags[2]``
and ``u_query_in.queue_stall``. Each fix is mapped by hand onto the gates of a
spare cluster, as given below. The fill beat's register holds the lane mask
in bits 11 to 18 of ``beat_user``, and the scan flop gives only the inverted
output, so the zero test is an AND of the eight inverted bits.

.. list-table:: Gates of the fixes
   :header-rows: 1

   * - Gate
     - Cell
     - Inputs
     - Output
   * - ``fill_pair_0`` to ``fill_pair_3``
     - ``NAND2x1``
     - Inverted mask bits, in pairs
     - Low when both bits of the pair are zero
   * - ``fill_half_0``, ``fill_half_1``
     - ``NOR2x1``
     - Two pair outputs
     - High when four mask bits are zero
   * - ``fill_error_n``
     - ``AOI22x1``
     - Both halves, and the inverted target check on both B inputs
     - Low for a zero mask or an invalid target
   * - ``fill_error``
     - ``INVx1``
     - ``fill_error_n``
     - Target error term, into the existing buffer chain to the flag
   * - ``stall_next_n``
     - ``INVx1``
     - Old next state of ``queue_stall``
     - Its inverse
   * - ``stall_next``
     - ``NOR2x1``
     - ``stall_next_n`` and the inverted ``dispatch_enable``
     - New next state of ``queue_stall``

The fill gates stand beside the fill port registers and feed the buffer
chain that already carries the target check 240 um west to the error flags,
so no new long wire is needed. The stall gates stand between the dispatch
enable register and the queue's stall register, 50 um apart. Both endpoints
had over 190 ps of setup slack at the slow corner before the change, and the
paths that bind the block's setup (the query inputs) are not touched.

The result is proved equal to the patched RTL and, on every register but the
two above, to the ECO revision. Its sign-off configuration freezes the base
layers, placement, ports, pins, outline and clock tree against the ECO
revision's final DEF, with no exception, and holds the power layers and every
signal layer that the change does not use.


12. Sizing parameter
====================

``MAC_COLUMNS`` (N) sets the number of MAC columns per lane, 16 or 8. The
memory layouts serve both values. N is chosen at the first synthesis to come
nearest 25,000 placed cells per partition. The delivered design uses N = 16,
as the interface definition states.

The first synthesis and placement of the lane at both values gave the cell
counts below (the run record of the lane's first synthesis). The top level
placed at 16,191 cells against its estimate of 14,000, most of the difference
being buffers on the long fill, query, result and scan wires.

.. list-table:: Lane size at each value of N
   :header-rows: 1

   * - N
     - Synthesized cells
     - Placed cells
     - Registers
   * - 16
     - 17,710
     - 18,834
     - 3,516
   * - 8
     - 13,854
     - 14,729
     - 2,929

N = 16 comes nearest the estimate of 25,000 placed cells and is kept. The
block therefore holds about 167,000 placed cells against the estimate of
about 214,000. The design is not padded to reach the estimate.


13. Verification figures and project checks
===========================================

Each level has its own sign-off run, ``nts_lane`` first and then ``nts``,
which reads the partition's views. The top-level testbench tests all eight
lanes where they stand and gives the partition its workload. It prints the
figures given below.

.. list-table:: Testbench figures
   :header-rows: 1

   * - Figure
     - Run
     - Goal
   * - ``mac_columns``
     - Workload run
     - 8 to 16
   * - ``cycles_per_texel``
     - Sustained workload, window of interface definition section 3.4
     - ``cycles_per_texel`` x N at most 80
   * - ``latency_cycles``
     - Uncontended run, longest query-to-result time
     - ``latency_cycles`` - 640/N at most 28

The cell ceilings of the sign-off limits are twice the estimates, 50,000 for a
partition and 28,000 for the top, to stop runaway growth. The targets below
are checked by the project's scripts:

* insertion delay and skew across the hierarchy, flat, for both clocks
* utilization and SLVT share, at most 25% of cells
* flat timing across the hierarchy
* a scan shift simulation through every chain
* a four-state reset simulation in which no control output is unknown after
  reset
* the spare cells of each level: the cluster mix, their fixed status, their
  ties and a reach of 25 um from every logic cell
* the fill and result port budgets of the functional mode, at least 500 ps
  on every bit, which the sign-off command does not judge for the ECO
  revision because the locked 400 ps entries bind first

The 3-cycle credit bound is checked by an assertion in the queue.


14. RTL freeze
==============

The RTL of both levels is frozen at commit ``156ba80``, the last change to
``rtl/``. The whole sign-off runs of both levels on that RTL found no fault
that calls for an RTL change, and line and branch coverage of the testbench
is above 90% and runs in CI with every landing. A later RTL change needs a
reason from a report, a review or a failing test, which its commit message
gives.


15. Speed grade 1100 MHz
========================

The 1100 MHz speed grade is the block of revision ECO 2, with the pins of the
ECO revision, closed at a 909 ps core clock at SS in the same outline. It
drops into the same place in the texture unit as the 1000 MHz block. The grade
is built again from synthesis as two levels, ``nts_lane_1100`` (the lane,
placed 8 times) and ``nts_1100`` (the top), whose top modules keep the names
``nts_lane`` and ``nts``. The three 1000 MHz revisions are unchanged.
Sections 1 to 14 hold for the grade except where this section states
otherwise.

15.1 Clocks, modes and corners
------------------------------

The core period is 1 / 1.1 GHz = 909.09 ps, rounded to 909 ps. ``axi_clk``
stays at half the core clock with rising edges aligned, and paths between the
two clocks are timed as synchronous with a 909 ps edge spacing. The clocks of
the grade are given below.

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - ``clk``
     - 0.909 ns
     - 10.0 ns
     - Texture unit clock
   * - ``axi_clk``
     - ``s_axi_aclk``
     - 1.818 ns
     - 10.0 ns
     - ``clk`` divided by 2 outside the block, rising edges aligned

The modes, the uncertainty (30 ps setup, 8 ps hold), the derates (5% on cells
and nets, 10% on the SRAM instances) and the corners SS, TT and FF are those
of sections 3.2 and 3.3. Setup is closed at SS at 1.1 GHz, and hold at SS and
FF.

15.2 Port budgets
-----------------

The budgets outside the block are kept in picoseconds. The neighbours' paths
to the pins are not retimed for this grade and still take the time that they
took at 1000 MHz, so the shorter cycle comes entirely out of the time inside
the block. A budget given as a share of the cycle would assume faster
neighbours. Port delays count from the mean clock arrival at the port
registers (section 9.1), and every port has a minimum of 0 ps outside. The
budgets are given below.

.. list-table:: Block port budgets of the grade
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside at 909 ps
     - Inside at 1000 ps
   * - ``query_*``, in and out
     - ``clk``
     - 650 ps
     - 259 ps
     - 350 ps
   * - ``s_axi_*``, in and out
     - ``axi_clk``
     - 900 ps
     - 918 ps
     - 1,100 ps
   * - ``fill_*``, in and out
     - ``clk``
     - 500 ps
     - 409 ps
     - 500 ps
   * - ``result_*``, in and out
     - ``clk``
     - 500 ps
     - 409 ps
     - 500 ps

The fill and result ports take the ECO revision's 500 ps. ``rst_n`` is
constrained at 500 ps outside the block and the scan ports at 100 ps in the
functional mode. In the scan shift mode the tester drives and samples every
port 4 ns from the 10 ns shift edges, as in the 1000 MHz grade.

The partition ports lie inside the block, and both their sides are built
again for the grade, so their budgets are derived again from the cycle. Each
partition port keeps the 1000 MHz split of section 9.2, 60% of the cycle to
the top and 40% to the partition, so that the spine wires and the lane's
pin-to-register paths keep the shares in which they closed. 60% of 909 ps is
545.4 ps, rounded to 545 ps. The split is given below.

.. list-table:: Partition port budgets of the grade
   :header-rows: 1

   * - Side
     - Share
     - At 909 ps
     - At 1000 ps
   * - Top, from the spine register to the partition pin
     - 60%
     - 545 ps
     - 600 ps
   * - Partition, from the pin to its register
     - 40%
     - 364 ps
     - 400 ps

The fill register stage in the spine drives the fill registers of all eight
lanes within the top's 545 ps.

15.3 Query input window
-----------------------

The query inputs have the least time inside the block. At SS a query bit has
259 ps inside the block to reach its capture register, and at FF the 0 ps
minimum leaves no hold time outside the block. The 1000 MHz block used 336 ps
there in run block-17, with five hold buffers on the input and the capture
clock ahead of the mean arrival, which does not fit in 259 ps. The window is
therefore designed from its terms. For one bit, d is the delay from the pin to
the capture register's D pin, and c is the capture register's clock arrival
minus the mean arrival at the port registers, both at the corner named:

::

   setup at SS:   650 + d(SS) + setup time + 30   <=   909 + c(SS)
   hold at FF:      0 + d(FF)                     >=   hold time + 8 + c(FF)

Both clock arrivals carry the 5% derate, late for the launch and early for
the capture at SS and the other way at FF. The launch reference and the
capture register share only the clock root, so about 40 ps of setup at SS and
20 ps of hold at FF go to variation before any other term. The terms are set
as follows.

* Capture clock. The capture registers hang on the register tree at about
  the mean arrival, within the bound that sign-off sets on port registers, 5%
  of the period (45 ps at 909 ps) at every corner. An earlier leaf eases hold
  at FF but takes its lead out of setup at SS.
* Capture register. The query capture registers are SLVT scan flops, whose
  setup time at SS is 21 ps against 36 ps for RVT.
* Input buffer and wire. Each query pin drives one input buffer, held
  through timing repair, and the capture registers stand at the west edge
  beside the pins (section 6.5).
* Hold delay. Only the delay that hold at FF needs after the buffer and wire
  is added. A cell is 1.65 (SLVT) to 1.95 (RVT) times slower at SS than at
  FF, and wire delay is the same at both, so the delay cells of the top are
  LVT, and a last stage on the routed top swaps the buffers of bits that
  still miss setup to the next faster threshold voltage of the same
  footprint while hold keeps its margin.

The ``query_credit`` output has the same 259 ps. The credit register's clock
to output, the output buffer and the wire must fit in 909 - 650 - 30 = 229 ps
plus the lead of the register's clock on the mean arrival. Its hold at FF
against 0 ps outside is covered by the register's clock to output. The
figures of the worst bit of each at SS and FF are given in the speed grade
run record.

15.4 Clock tree
---------------

The limits of section 7 are kept in picoseconds, because the neighbours'
budgets assume them as absolute values. The insertion delay at SS to every
core sink, the SRAM clock pins included, is at most 595 ps, the skew across
the hierarchy at most 100 ps, and the mean ``axi_clk`` insertion within 100 ps
of that of ``clk``. The tree keeps the shape of section 7. Note that 595 ps is
65% of the 909 ps cycle, against 60% at 1000 MHz.

15.5 Threshold voltages and cell sets
-------------------------------------

The grade may use SLVT cells on the cones that miss with RVT and LVT, and the
ASAP7 delay cells (``HB*xp67``) for hold. The 1000 MHz levels use neither.
Each level's layout settings name its own cell sets, which synthesis and every
layout stage read. The 1000 MHz settings name none and keep the defaults, so
the released levels build as before. The cell sets are given below.

.. list-table:: Cell sets
   :header-rows: 1

   * - Setting
     - 1000 MHz levels, defaults
     - Grade's levels
   * - Threshold voltages in synthesis and repair
     - RVT, LVT
     - RVT, LVT, SLVT
   * - Cells not used
     - ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``, ``DFFHQx4*``, ``DFFL*``,
       ``DFFASRHQN*``, ``DHL*``, ``DLL*``
     - The same, with ``HB*xp67`` allowed
   * - Cell LEFs and cell GDS
     - R and L libraries
     - R, L and SL libraries
   * - Fillers
     - R and L
     - R, L and SL

SLVT cells are at most 25% of the cells of each level and of the whole block.
The block's share counts the top and the eight lanes together, as
(8 S_lane + S_top) / (8 N_lane + N_top), where S is a level's SLVT cells and N
its cells. SLVT cells leak more and are faster at FF, which makes hold harder.
The lane therefore keeps a hold margin for flat timing across the hierarchy,
where hold inside a partition reads worse than in the partition alone. The
merged GDS of each level takes the cell layouts of the sets that the level
uses. The spare cells stay RVT (section 6.7).

15.6 Power and IR drop
----------------------

The SRAMs' power scales with the clock. The fixed figures per macro for the
IR-drop analysis are those of section 8.2 times 1.1, as given below.

.. list-table:: SRAM power of the grade
   :header-rows: 1

   * - Macro
     - 1000 MHz
     - 1100 MHz
   * - ``fakeram7_256x32``, each
     - 3 mW
     - 3.3 mW
   * - ``fakeram_256x128``, each
     - 6 mW
     - 6.6 mW
   * - SRAMs of one lane, 4 + 1
     - 18 mW
     - 19.8 mW
   * - SRAMs of the block, 40
     - 144 mW
     - 158.4 mW

The static drop budget of section 8.3 is unchanged. It allows 3% per rail,
1.0% (6.3 mV) inside a partition from its M5 pins and 2.0% (12.6 mV) at the
top from the bumps, with the same bumps and feed points. Logic power rises
with the clock and with the leakage of the SLVT cells. The power at TT on the
workload, with its leakage and clock parts, is given in the speed grade run
record.

15.7 Floorplan
--------------

The grade keeps the 1000 MHz floorplan: the partition outline, the macro
places (section 6.2), the partition pins (section 6.3), the block outline
(section 6.4) and the spare clusters of section 6.7 at both levels. The
outlines are given below.

.. list-table:: Outlines of the grade
   :header-rows: 1

   * - Level
     - Die
     - Area
     - Limit
   * - ``nts_lane_1100``
     - 130.464 x 88.560 um
     - 11,553.9 um2
     - 11,600 um2
   * - ``nts_1100``
     - 574.560 x 241.920 um
     - 138,997.6 um2
     - 139,500 um2

The block pins are those of the ECO revision (section 6.5). The 74 result pins
stand on the east edge at the end of the spine, on M4 over 36 um centred on
the spine. The grade's floorplan places them there from the start, where the
ECO revision moved them by a script.

15.8 Function and throughput
----------------------------

The grade has the function of ECO 2 (section 11.1) and the cycle behaviour of
the 1000 MHz grade. The same cycles at a shorter period give 10% more texels
per second, as given below for N = 16.

.. list-table:: Throughput and latency of the grade
   :header-rows: 1

   * - Figure
     - Cycles
     - At 1000 MHz
     - At 1100 MHz
   * - Texel interval of the block, 80/N
     - 5
     - 200 Mtexel/s
     - 220 Mtexel/s
   * - Latency bound, 28 + 640/N
     - 68
     - 68.0 ns
     - 61.8 ns
   * - Credit return bound
     - 3
     - 3.0 ns
     - 2.7 ns

15.9 RTL of the grade
---------------------

The grade's RTL is ``rtl/`` with ECO 2's patch. The build copies every file
of ``rtl/`` into the grade's own folder under ``build/`` and applies the patch
there, and the grade's design descriptions name only those copies. ``rtl/``
and ECO 2's copies stay as released. No RTL change is planned.

If a path cannot be closed by implementation, an RTL change must keep to the
rules below.

* It is named from a timing report of the grade.
* It keeps every cycle of behaviour, so the testbench passes unchanged.
* It is a patch of the grade's own in ``eco/``, applied after ECO 2's patch to
  the grade's copies only.
* Its equivalence to the grade's RTL without it is proved.

15.10 Verification
------------------

The grade is verified as the 1000 MHz levels are (section 13), at the grade's
clocks. The testbench runs with ECO 2's behaviour at 909 ps and 1818 ps, and
its twelve runs must take under 40 s in all. The three deliberate bugs of
ECO 2's patch must each fail the testbench on the grade's RTL too. The
project's checks of section 13 run on the grade's levels, with the limits of
this section. They cover flat timing of both clocks at 909 ps, insertion delay,
skew and the ``axi_clk`` offset, IR drop per level, scan shift, the floorplan
and spare cells, the SLVT share of each level and of the block, the four-state
reset simulation and the port budgets of section 15.2. The equivalence tool
proves each routed netlist equal to the grade's RTL, the top with the lanes
compared at their ports.


16. Revision ECO 3
==================

Revision ECO 3 adds ``STATUS.QUEUE_PEAK`` (interface definition, section 12.1)
after the base layers of both grades are fixed. It is made twice, as
``nts_eco3`` on ECO 2's routed top and as ``nts_1100_eco3`` on the grade's
routed top, and it is the first change that needs state. The lanes do not
change.

16.1 RTL
--------

The change is the patch ``eco/nts_eco3.patch``, applied after ECO 2's patch to
copies of its own under ``build/``, which both ECO 3 levels name. The register
``u_query_in.peak_before`` holds the largest occupancy of the cycles before
the current one, and the field is the larger of that register and the
occupancy. The register takes the field at each edge and is cleared by the
core reset. The field is thus the largest occupancy up to and including the
current cycle, and it changes at the same edge as the occupancy.

A register that takes the occupancy's next state, as first planned, gives the
same field but cannot be built from spare cells. The next state of the count
register is formed behind the dispatcher's take and reaches the count's D
pins with the slack given below at SS, read on the start layouts. The first
mapping on the next state needed eight levels of the clusters' RVT gates
after the latest bit and missed by 424 ps at global route. The field as built
starts from registers, so the peak's own path has the whole cycle and the
read path has one ``clk`` period into the AXI read data register.

.. list-table:: Occupancy next state at SS before the change
   :header-rows: 1

   * - Count bit
     - Slack at 1000 MHz (ps)
     - Slack at 1100 MHz (ps)
   * - 0
     - 313.8
     - 317.4
   * - 1
     - 265.1
     - 263.5
   * - 2
     - 173.3
     - 183.7
   * - 3
     - 132.8
     - 161.8

16.2 Mapping and claims
-----------------------

Each grade has a hand-made mapping of its own, since the two tops are
different netlists: ``flow/settings/nts_eco3_mapping.toml`` and
``flow/settings/nts_1100_eco3_mapping.toml``. Four claimed scan flops hold
the register. A majority chain from bit 0 up forms ``count > peak_before``,
each bit of the field is a selection between the occupancy and the register,
the register's next state is the field forced to 0 in reset, and each of read
data bits 9 to 12 becomes its old value OR the field bit in a read of
``STATUS``. The occupancy is tapped only where no path of the count register
runs: at buffers that feed the read multiplexer or the scan chain, or through
one claimed buffer a bit.

The stage ``flow/eco3.tcl`` claims the flops of the clusters nearest the
queue and then the gates in the mapping's order, each nearest the pins that it
joins. Gates are then moved or exchanged between free spares of their
masters where that shortens the longest wire path to a read data register,
which decides the slowest path. No tapped net may carry wire on M6 or above,
since the change routes below the held layers. The claim tables are
``eco/nts_eco3_claims.tsv`` and ``eco/nts_1100_eco3_claims.tsv``.

.. list-table:: Claimed cells by kind
   :header-rows: 1

   * - Kind
     - ``nts_eco3``
     - ``nts_1100_eco3``
   * - ``SDFHx1``
     - 4
     - 4
   * - ``NAND2x1``
     - 6
     - 8
   * - ``NOR2x1``
     - 9
     - 4
   * - ``INVx1``, ``INVx2``
     - 8
     - 7
   * - ``AOI22x1``
     - 4
     - 3
   * - ``OAI22x1``
     - 4
     - 4
   * - ``XOR2x1``, ``XNOR2x1``
     - 2
     - 8
   * - ``BUFx2``, ``BUFx4``
     - 6
     - 6
   * - Total
     - 43
     - 44

16.3 Scan
---------

Each claimed flop joins one of the top's four ``clk`` chains, after a chain
flop on the ungated register tree. Its SI takes the net that fed the next
flop's SI, its QN drives that SI, its SE joins the ``scan_en`` net of the
nearest chain flop, and its clock stays on its leaf. The predecessors are
chosen so that the links add the least wire to the chains, and no flop of
the query input ports is taken. A link longer than 30 um is driven by a
claimed buffer at its source, so that neither QN carries the long wire. The
stage times the links in the ``shift`` mode and gives a link with under 5 ps
of hold at FF a spare buffer. The chains of 580, 579, 579 and 579 flops become
581, 580, 580 and 580, and the chain table and the scan shift simulation are
written again. Chain 20 on ``axi_clk`` and the scan ports are unchanged.

16.4 Frozen layout
------------------

Each ECO 3 configuration holds, against its start DEF, the base layers, the
placement, ports, pins, pin order, outline and clock tree, with no exception,
and the wires and vias of M6 to M9 (V5 to V8). The change routes on M2 to M5
with vias V1 to V4, and so alters the masks of M1 to M5 and V1 to V4 only (M1
for the via landings on the cells' pins). Its goal holds cells added,
removed, resized and moved at 0. Each stage refuses a start DEF whose sha256
differs from the one in ``eco/release_1.3.sha256``.


17. Revision B
==============

Revision B is an all-layer revision of the 1000 MHz block that gates the
clock of each SRAM macro by its accesses. It is built from synthesis as
``nts_lane_b`` and ``nts_b`` in the floorplan, partitions, macro places and
outline of the 1000 MHz block, with the pins, port budgets and function of
ECO 3. Nothing changes at the pins for the texture unit or for software: the
registers are those of ECO 3 (interface definition, section 12), and the
throughput, latency and credit timing do not change.

17.1 RTL
--------

ECO 2's and ECO 3's changes are written into the sources of revision B in
``rtl_b/``, which holds the files that differ from ``rtl/``. The queue peak
keeps ECO 3's register, so the two revisions hold the same state at every
register. The released levels read ``rtl/`` and the patches as released.

Each SRAM wrapper places an ``nts_clock_gate`` (``u_gate``) in front of its
macro (``u_ram``). The gate's enable is the macro's chip enable, which is
asserted in every cycle in which the gather reads a latent bank or the fill
writes it, and in every cycle in which the MLP's sequencer reads the weight
SRAM or the fill writes it. The macro thus sees a rising edge only in a cycle
with ``ce_in`` asserted. The SRAM models, like the macros, hold their read
data in every cycle without a read, so a gated cycle and a cycle without
``ce_in`` give the same read data behind the macro. The test enable is
``scan_en``, so every SRAM is clocked in shift, and its contents are
undefined after a shift as before.

.. list-table:: SRAM clock gates of a lane
   :header-rows: 1

   * - Macro
     - Gate
     - Enable
   * - Latent bank ``g_latent[b].u_bank.u_ram``, b = 0 to 3
     - ``g_latent[b].u_bank.u_gate``
     - read of bank b by the gather, or fill write to bank b
   * - Weight SRAM ``u_weight.u_ram``
     - ``u_weight.u_gate``
     - read by the sequencer, or fill write to the weight SRAM

17.2 Clock tree
---------------

The lane has a clock step of its own. Each SRAM gate is taken off the clock
net before the register tree is built. After the tree, each SRAM clock pin is
driven by its own root-cell buffer from the gate's output, and the gate's
clock pin is tapped from the ungated tree net that brings the SRAM pin nearest
the registers' mean arrival at SS. The gate stands beside its buffer and the
macro's clock pin. A gate left to the tree builder would drive the 25 fF pin
itself, since a net of one sink gets no tree, and would put the SRAM clock
about 190 ps late at SS.

The gate's clock pin thus stands ahead of the SRAM pin by the gate, the
buffer and their wire, about 70 ps at SS, and the enable's gating check gives
up that much against the ``ce_in`` setup at the macro. Where an enable misses
its gating check, it is formed a cycle early from registered state, as long
as it still covers every access.

17.3 Power
----------

The kit's SRAM views charge 1.345 pJ on each rising and each falling edge of
the clock pin, whatever ``ce_in`` is, so an ungated macro draws 2.69 mW at
1 GHz from its clock pin alone, 13.45 mW of the base lane's 36.12 mW in the
workload run. The fixed 3 mW per latent bank and 6 mW per weight SRAM
(section 8.2) are charged whatever the clock, and stay.

At the workload's sustained rate a latent bank is read in at most 5 of a
query's 40 cycles, and the workload run clocks each bank in about one cycle
in eight, which saves about 9.4 mW of a lane's clock-pin power. The weight
SRAM is read in every MAC cycle, so its gate saves only the idle cycles of
the run, about a third of them, or about 0.9 mW. The expected power at TT on
the workload is given below, beside the limits.

.. list-table:: Expected power of revision B at TT, workload
   :header-rows: 1

   * - Level
     - Before
     - Expected
     - Limit
   * - Lane
     - 36.12 mW (``nts_lane``)
     - about 26 mW
     - 28.9 mW
   * - Block
     - 293.40 mW (``nts_eco3``)
     - 211 to 218 mW
     - 234.7 mW
