==================================
Ashburton-NTS interface definition
==================================

Ashburton-NTS takes texture queries from the texture address unit and returns
four FP16 channels for each of them, in query order. This document defines
what is seen at the block ports, the partition ports and the registers,
including every memory layout that software writes. The testbench and the
reference model are written from it.

The block is named ``nts``. It contains eight copies of the lane partition
``nts_lane`` (``u_lane_0`` to ``u_lane_7``). ``MAC_COLUMNS`` (written N below)
is 16 in the delivered design. The layouts below serve N = 8 as well.


1. Clocks and resets
====================

The block has two clocks and two resets. Both clocks are synchronous and are
timed together.

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Port
     - Clock or reset
     - Description
   * - ``clk``
     - ``clk``
     - Core clock, 1.0 GHz in the functional mode, 100 MHz in scan shift.
   * - ``s_axi_aclk``
     - ``axi_clk``
     - Register clock, ``clk`` divided by 2 outside the block with rising
       edges aligned. 100 MHz in scan shift.
   * - ``rst_n``
     - core reset
     - Active low, synchronous to ``clk``. It must stay low for at least 8
       ``clk`` cycles.
   * - ``s_axi_aresetn``
     - register reset
     - Active low, synchronous to ``s_axi_aclk``. It must stay low for at
       least one ``s_axi_aclk`` cycle.

In the timing diagrams of this document, edge E is a rising edge of ``clk``,
and "sampled at E" means the value of an input just before E. The cycle
after edge X is the cycle that starts at X.


2. Block ports
==============

Every block port is registered at the block edge. The ports are listed below
by interface.

.. list-table:: Block ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``query_valid``
     - in
     - 1
     - ``clk``
     - A query is presented in this cycle.
   * - ``query_data``
     - in
     - 64
     - ``clk``
     - Query word (section 3.1).
   * - ``query_credit``
     - out
     - 1
     - ``clk``
     - One credit returned in this cycle.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - ``axi_clk``
     - Write address handshake.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - Write byte address.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - ``axi_clk``
     - Write data handshake.
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - ``axi_clk``
     - Write data and byte strobes.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - ``axi_clk``
     - Write response handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - OKAY (0) or SLVERR (2).
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - ``axi_clk``
     - Read address handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - Read byte address.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - ``axi_clk``
     - Read data handshake.
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - ``axi_clk``
     - Read data, OKAY (0) or SLVERR (2).
   * - ``fill_tvalid``, ``fill_tready``
     - in, out
     - 1
     - ``clk``
     - AXI4-Stream handshake of the fill port.
   * - ``fill_tdata``
     - in
     - 128
     - ``clk``
     - Fill data (section 4).
   * - ``fill_tuser``
     - in
     - 19
     - ``clk``
     - Address, target and lane mask (section 4).
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1
     - ``clk``
     - Result handshake.
   * - ``result_data``
     - out
     - 72
     - ``clk``
     - Result word (section 3.2).
   * - ``scan_en``
     - in
     - 1
     - none
     - Scan shift enable, 0 in the functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21, 21
     - none
     - Scan chain ends (section 9).

The AXI4-Lite port has no PROT signals. The fill port has no TLAST, TKEEP or
TSTRB.


3. Query and result
===================

3.1 Query word
--------------

A query is a texture coordinate with a material set, a tile and a tag. The
fields of ``query_data`` are given below.

.. list-table:: Query word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``u``
     - Horizontal coordinate, unsigned 0.16 fraction of the tile.
   * - 31:16
     - ``v``
     - Vertical coordinate, unsigned 0.16 fraction of the tile.
   * - 39:32
     - ``material``
     - Material set, 0 to 5.
   * - 47:40
     - ``tile``
     - Latent tile, 0 to 2.
   * - 55:48
     - ``tag``
     - Returned with the result. The block does not interpret it.
   * - 63:56
     - reserved
     - Must be zero.

A query is invalid when ``material`` is above 5, ``tile`` is above 2, or the
reserved bits are not zero. An invalid query is not sent to a lane. Its result
is four quiet NaNs (``0x7E00``) with its tag, and it is returned in order with
the valid results.

3.2 Result word
---------------

The fields of ``result_data`` are given below.

.. list-table:: Result word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - channel 0
     - FP16 (IEEE 754 binary16).
   * - 31:16
     - channel 1
     - FP16.
   * - 47:32
     - channel 2
     - FP16.
   * - 63:48
     - channel 3
     - FP16.
   * - 71:64
     - ``tag``
     - Tag of the query.

3.3 Credits
-----------

The query port is credit based. The block holds an 8-entry queue. The sender
may present a query only while it holds a credit, and it spends one credit for
each cycle in which ``query_valid`` is high. A credit can be spent from the
cycle in which its pulse is high.

The sender holds no credit while ``rst_n`` is low. It must count credits from
the first cycle after the first edge that samples ``rst_n`` high (edge R). The
block then gives 8 initial credits as one-cycle pulses on ``query_credit``. The
first initial credit is high no earlier than the cycle after edge R+2 and no
later than the cycle after edge R+6. An initial credit is given only in a cycle
in which no returned credit is due.

Each query that leaves the queue returns its credit on ``query_credit``, at
most 3 cycles after it leaves the queue. A returned credit has priority over
the initial ones. An RTL assertion in the queue checks the 3-cycle bound.

A query is dropped, and sets no flag, when ``rst_n`` is low at the edge that
samples it or at the edge before. A query that arrives while the queue
is full is dropped and sets ``ERROR.QUEUE_OVERFLOW``. Neither returns a
credit. A sender that keeps to its credits causes neither.

3.4 Order, latency and throughput
---------------------------------

Results leave ``result_data`` in the order in which their queries were
sampled on ``query_data``, valid and invalid queries alike. The result port is
valid/ready. ``result_data`` holds while ``result_valid`` is high and
``result_ready`` is low.

The latency of a query is the number of cycles from the edge that samples it
to the first edge at which its result is offered with ``result_valid`` high.
Without contention for a lane, a queue entry, a collector entry or the result
port, and without fills, it is at most 28 + 640/N cycles (68 at N = 16).

Each lane computes one query in exactly 640/N MLP cycles, and the next query
of the lane starts in the following cycle. With all eight lanes busy and
``result_ready`` high, the block returns one texel every 80/N cycles (5 at
N = 16). The figure is measured over results that follow each other without a
fill in between, over a window whose length in results minus one is a
multiple of 8.

``CONTROL.ENABLE`` at 0 stops queries from leaving the queue. Queries already
dispatched complete, and their results are returned.


4. Fill
=======

4.1 Fill beats
--------------

The fill port writes the latent banks and the weight SRAM of the lanes. A
beat is accepted in each cycle in which ``fill_tvalid`` and ``fill_tready``
are both high. ``fill_tready`` is low during a core reset (section 8) and high
otherwise, so the fill port never applies back pressure in normal operation.
The fields of ``fill_tuser`` are given below.

.. list-table:: Fill user field
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``address``
     - Word address in the target memory.
   * - 10:8
     - ``target``
     - 0 to 3 are latent banks 0 to 3, 4 is the weight SRAM, 5 to 7 are
       invalid.
   * - 18:11
     - ``lane_mask``
     - Bit i selects lane i.

A latent write takes ``fill_tdata[31:0]`` and a weight write the whole beat.
A beat is written into every lane that its mask selects, and the driver
normally broadcasts the same contents to all eight lanes. A beat with an
invalid target is accepted, writes nothing and sets ``ERROR.FILL_TARGET``. A
beat with a mask of zero is accepted and writes nothing. In revision ECO 2 it
also sets ``ERROR.FILL_TARGET`` (section 12). Every accepted beat counts in
``FILL_COUNT``.

4.2 Fill against queries
------------------------

A query sampled at the same edge as a fill beat, or at a later edge, reads the
contents written by that beat. A fill to a word that a query sampled before
the beat is still reading is not ordered against that query, and the query
can return a result from the old or the new contents. At N = 8 each weight
word is read twice, so the result can also take bytes 0 to 7 of a word from
the old contents and bytes 8 to 15 from the new. Software must not rewrite a
tile or a material set that queries in flight use.

A latent write takes its bank for one cycle, in which the gather of that lane
waits. A weight write takes the weight SRAM for one cycle, in which the MLP of
that lane waits. Neither changes any result, only its timing. A long burst of
fills can therefore lengthen a query's latency and the interval between
texels, but never its value.


5. Memory layouts
=================

5.1 Latent grids
----------------

A tile holds two latent grids, a fine one of 16 x 16 points and a coarse one
of 8 x 8 points. Each grid point holds eight signed 4-bit channels in one
32-bit word, channel c in bits 4c+3 to 4c. A grid point (x, y) is stored in
latent bank b = 2 (y mod 2) + (x mod 2), so the four corners of any
footprint lie in four different banks. The word address inside a bank is
given below for tile t.

.. list-table:: Latent word addresses
   :header-rows: 1

   * - Level
     - Points
     - Word address in bank b
   * - fine
     - x, y = 0 to 15
     - 80 t + 8 (y div 2) + (x div 2)
   * - coarse
     - x, y = 0 to 7
     - 80 t + 64 + 4 (y div 2) + (x div 2)

Tiles 0 to 2 fill words 0 to 239 of each bank.

5.2 MLP constants in the latent banks
-------------------------------------

Words 240 to 254 of the latent banks hold the per-set constants of the MLP.
Set s (0 to 5) keeps its 32 hidden biases in words 240 + 2s and 241 + 2s of
all four banks, and 64 bits of parameters P in word 252 + (s div 2) of banks
2 (s mod 2) and 2 (s mod 2) + 1. Word 255 is not used. The fields are given
below.

.. list-table:: Constant words of set s
   :header-rows: 1

   * - Word and bank
     - Bits
     - Contents
   * - 240 + 2s, bank b
     - 8j+7:8j
     - Hidden bias of neuron 4b + j (j = 0 to 3), signed INT8.
   * - 241 + 2s, bank b
     - 8j+7:8j
     - Hidden bias of neuron 16 + 4b + j, signed INT8.
   * - 252 + (s div 2), bank 2 (s mod 2)
     - 31:0
     - P[31:0]
   * - 252 + (s div 2), bank 2 (s mod 2) + 1
     - 31:0
     - P[63:32]

The parameter fields are given below. The bits not listed are ignored.

.. list-table:: Parameter word P of set s
   :header-rows: 1

   * - Bits of P
     - Field
     - Description
   * - 8o+7:8o
     - ``out_bias[o]``
     - Output bias of output o (o = 0 to 3), signed INT8.
   * - 35:32
     - ``hidden_shift``
     - HS, right shift of the hidden accumulators, 0 to 15.
   * - 43:40
     - ``bias_shift``
     - BS, left shift of every bias into the accumulator scale, 0 to 15.
   * - 55:48
     - ``out_exponent``
     - E, signed INT8, power of two applied to the outputs.

5.3 Weight SRAM
---------------

The weight SRAM holds six material sets of 40 words at word address 40 s.
Words 240 to 255 are not used. Byte j of a word is bits 8j+7 to 8j, a signed
INT8. The layout is given below.

.. list-table:: Weight words of set s
   :header-rows: 1

   * - Word
     - Byte
     - Weight
   * - 40 s + 16 p + k (p = 0, 1; k = 0 to 15)
     - j = 0 to 15
     - W1 from input k to hidden neuron 16 p + j.
   * - 40 s + 32 + c (c = 0 to 7)
     - 4 g + o (g = 0 to 3, o = 0 to 3)
     - W2 from hidden neuron 4 c + g to output o.


6. Computation
==============

6.1 Grid coordinates
--------------------

For each level the coordinate is scaled by the number of cells of the grid,
which is 15 for the fine level and 7 for the coarse one. With X = u x 15
(fine) or u x 7 (coarse) as an unsigned integer, the grid column is
x0 = X div 65536 and the 8-bit fraction is fx = (X div 256) mod 256. The row
y0 and the fraction fy follow from v alike. The footprint is x0 and x0 + 1 by
y0 and y0 + 1, which always lies inside the grid.

6.2 Features
------------

For each level and channel, with L00 at (x0, y0), L10 at (x0 + 1, y0), L01 at
(x0, y0 + 1) and L11 at (x0 + 1, y0 + 1), the interpolation is exact in
integers:

.. code-block:: text

   A0 = (256 - fx) * L00 + fx * L10
   A1 = (256 - fx) * L01 + fx * L11
   S  = (256 - fy) * A0  + fy * A1
   f  = (S + 2048) >> 12            (arithmetic shift)

f is the latent value times 16, rounded half up, and lies in -128 to 112.
Features 0 to 7 are the fine channels 0 to 7, and features 8 to 15 are the
coarse channels 0 to 7.

6.3 MLP
-------

Every accumulator is 24 bits wide, and the ranges below never overflow it.
With set s's biases B1 and B2, weights W1 and W2, and parameters HS, BS and E:

.. code-block:: text

   a[n] = (B1[n] << BS) + sum over k = 0..15 of W1[n][k] * f[k]      n = 0..31
   h[n] = 0                      if a[n] < 0
          min(127, a[n] >> HS)   otherwise
   y[o] = (B2[o] << BS) + sum over n = 0..31 of W2[o][n] * h[n]     o = 0..3

B2 is ``out_bias``. The sums are exact, so the order in which the MAC columns
add them does not change the result.

6.4 FP16 conversion
-------------------

Channel o of the result is the value y[o] x 2^E, rounded to FP16 with round
to nearest, ties to even. Results below the normal range are subnormal or
zero, as IEEE 754 rounds them. A value whose magnitude rounds above 65504
gives infinity of its sign. y[o] = 0 gives +0 (``0x0000``).


7. Registers
============

7.1 Access
----------

The registers are 32 bits wide at word-aligned byte addresses. Address bits
1:0 are ignored. The block accepts one write and one read at a time, and a
read and a write can complete in the same cycle. The write address and write
data are accepted in the same cycle. Every AXI output is driven from a
register. A write to a read-only register completes with OKAY and changes
nothing. An access to an unmapped address completes with SLVERR, and a read
of one returns 0. A byte whose strobe is low is not written.

A read accepted in the same cycle as a write to the same register returns the
value before the write. ``s_axi_rdata`` holds the register as it stood after
the ``clk`` edge 1 ns before the ``axi_clk`` edge after which ``s_axi_rvalid``
rises.

7.2 Register map
----------------

The registers are listed below. Registers on ``clk`` are in the core domain,
and registers on ``axi_clk`` in the register domain.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Clock
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - ``axi_clk``
     - 0x4E5453, N
     - Bits 31:8 are 0x4E5453, bits 7:0 are ``MAC_COLUMNS``.
   * - 0x004
     - ``CONTROL``
     - RW
     - ``axi_clk``
     - 0x00000001
     - Bit 0 ``ENABLE``, dispatch enable. Other bits read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - ``clk``
     - 0
     - Bits 3:0 queue occupancy (0 to 8), bits 8:4 collector entries in use
       (0 to 16). An entry is in use from the edge that ends the cycle of its
       query's take until the edge after the one at which its result moves
       into one of the two output registers of the result port, so up to 18
       queries can be taken while ``result_ready`` is low. In revision ECO 3,
       bits 12:9 ``QUEUE_PEAK`` (section 12.1). Other bits read 0.
   * - 0x00C
     - ``ERROR``
     - W1C
     - ``clk``
     - 0
     - Sticky flags. Bit 0 ``INVALID_QUERY``, bit 1 ``QUEUE_OVERFLOW``,
       bit 2 ``FILL_TARGET``. Other bits read 0.
   * - 0x010
     - ``QUERY_COUNT``
     - RO
     - ``clk``
     - 0
     - Queries written into the queue, valid or invalid.
   * - 0x014
     - ``RESULT_COUNT``
     - RO
     - ``clk``
     - 0
     - Results transferred on the result port.
   * - 0x018
     - ``FILL_COUNT``
     - RO
     - ``clk``
     - 0
     - Fill beats accepted.
   * - 0x01C
     - ``STALL_COUNT``
     - RO
     - ``clk``
     - 0
     - Cycles in which the occupancy (section 12.1) is above 0 and no query
       leaves the queue. In revision ECO 2, only such cycles in which the
       dispatcher sees ``ENABLE`` at 1 (section 12).

Every counter is 32 bits wide and wraps. ``QUERY_COUNT`` counts a query and
``FILL_COUNT`` a beat at E + 1, where E is the edge that samples it.
``RESULT_COUNT`` counts a transfer at the edge after the one that completes
it, and ``STALL_COUNT`` a stall cycle at the edge after the one that ends it.

7.3 Error flags
---------------

Each error flag is set by its event and stays set until software clears it.
The events and the edges at which they set their flags are given below, where
E is the edge that samples the query or the fill beat.

.. list-table:: Error events
   :header-rows: 1

   * - Flag
     - Event
     - Set at
   * - ``INVALID_QUERY``
     - An invalid query is sampled and not dropped.
     - E + 1
   * - ``QUEUE_OVERFLOW``
     - A query is sampled while the queue is full.
     - E + 1
   * - ``FILL_TARGET``
     - A beat with a target of 5 to 7 is accepted.
     - E + 1
   * - ``FILL_TARGET``, revision ECO 2 only
     - A beat with a lane mask of zero is accepted.
     - E + 1

Writing 1 to a bit of ``ERROR`` clears that flag at exactly one ``clk`` edge,
the one that follows by 1 ns the ``axi_clk`` edge that completes the write
handshake. A flag whose event sets it at that same edge stays set.


8. Resets
=========

8.1 Core reset
--------------

``rst_n`` resets the core domain through a registered tree of at most three
stages. The port-facing flops take their reset from the first stage, so
``query_credit``, ``fill_tready`` and ``result_valid`` are low from the second
cycle of a reset on. A core reset clears every query and result in flight,
the queue, the error flags and the counters. It keeps the contents of the
latent banks and the weight SRAMs. Every fill beat accepted before
``fill_tready`` falls is written. ``fill_tready`` rises again at most 4 cycles
after the edge that first samples ``rst_n`` high, once every lane is out of
reset, and the initial credits follow (section 3.3).

During a core reset, accesses to ``ID`` and ``CONTROL`` complete. The ready
outputs of the AXI port stay low for an access to a register on ``clk`` until
the core domain has left reset, and such an access then completes.

8.2 Register reset
------------------

``s_axi_aresetn`` resets only the AXI4-Lite logic and ``CONTROL``, which
returns to 1. Queries, fills and results keep flowing while it is low. The
AXI flops take it from the port without a register, so the AXI valid and
ready outputs are low from the first ``axi_clk`` edge that samples it low.
The dispatcher sees ``ENABLE`` at 1 from the ``clk`` cycle that starts 1 ns
after that edge.

8.3 Scan shift
--------------

Scan shift destroys the functional state of both domains, and it can write
the latent banks and the weight SRAMs. Both resets must follow it, and the
memories must be filled again, before functional use.


9. Scan
=======

Every flop is a scan flop, and each chain has its own port pair. ASAP7 scan
flops have only an inverted output, so each chain inverts its data once per
flop. The chains are assigned as given below.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Place
   * - 2i and 2i + 1
     - ``clk``
     - Lane i (``u_lane_i``), i = 0 to 7.
   * - 16 to 19
     - ``clk``
     - Top level.
   * - 20
     - ``axi_clk``
     - Top level, register domain.

In the RTL the scan outputs of the top level are tied low, and the scan
inputs are unconnected. Each lane passes its own chain ends to its ports.


10. Partition ports
===================

The lane partition ``nts_lane`` has the ports below. Every port is registered
inside the lane. The partition works from its ports alone, so it can be
hardened and tested where it stands.

.. list-table:: Lane ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Lane reset, from the top's reset tree, active low, synchronous.
   * - ``lane_query_valid``
     - in
     - 1
     - A query for this lane.
   * - ``lane_query_data``
     - in
     - 41
     - Bits 15:0 ``u``, 31:16 ``v``, 34:32 material, 36:35 tile, 40:37
       sequence number.
   * - ``lane_query_free``
     - out
     - 1
     - One-cycle pulse, one for each query, when the lane frees its slot.
   * - ``lane_fill_valid``
     - in
     - 1
     - A fill beat for this lane.
   * - ``lane_fill_target``
     - in
     - 3
     - 0 to 3 latent bank, 4 weight SRAM. The top never sends 5 to 7.
   * - ``lane_fill_addr``
     - in
     - 8
     - Word address.
   * - ``lane_fill_data``
     - in
     - 128
     - Bits 31:0 for a latent bank, all for the weight SRAM.
   * - ``lane_result_valid``
     - out
     - 1
     - One-cycle pulse with a result.
   * - ``lane_result_seq``
     - out
     - 4
     - Sequence number of the result.
   * - ``lane_result_data``
     - out
     - 64
     - Four FP16 channels, channel o in bits 16o+15:16o.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Chain ends of the lane's two chains.

A lane holds at most two queries. The top sends a query only to a lane with a
free slot, and counts the slots from ``lane_query_free``. A lane's results
leave in the order of its queries and are never held back. A lane fill beat
reaches its SRAM in fewer cycles than a query sent in the same cycle takes to
its first latent read.


11. Cases where requests meet
=============================

The outcome is defined wherever two requests can meet on one resource. The
cases are listed below.

.. list-table:: Meeting requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - Latent fill and gather read of the same bank
     - The fill is written, and the gather waits one cycle.
   * - Weight fill and MLP weight read
     - The fill is written, and the MLP of that lane waits one cycle.
   * - Fill and a query sampled at the same or a later edge
     - The query reads the new contents.
   * - Fill and a query in flight on the same word
     - Not ordered. The result comes from the old or the new contents. At
       N = 8 it can also take bytes 0 to 7 of a weight word from the old
       contents and bytes 8 to 15 from the new.
   * - ``ERROR`` clear and a new event of the same flag
     - An event at the clearing edge or later keeps the flag set.
   * - AXI write and read of the same register in one cycle
     - Both complete. The read returns the value before the write.
   * - Query and a full queue
     - The query is dropped and ``QUEUE_OVERFLOW`` is set.
   * - Core reset alone
     - Section 8.1. Register accesses to ``ID`` and ``CONTROL`` go on.
   * - Register reset alone
     - Section 8.2. Queries, fills and results go on.


12. Revisions
=============

The block is delivered in five revisions, and the 1100 MHz speed grade in two.
The ECO revision differs from the base only in the place of the result pins,
so software sees the same block in both. Revision ECO 2 changes two behaviours
that the driver asked for, and nothing else: every port, register address,
latency and throughput is that of the other revisions. The two behaviours are
given below.

.. list-table:: Behaviours by revision
   :header-rows: 1

   * - Behaviour
     - Base and ECO
     - ECO 2
   * - Accepted fill beat with ``lane_mask`` 0
     - Writes nothing and counts in ``FILL_COUNT``. ``ERROR`` is unchanged.
     - Writes nothing, counts in ``FILL_COUNT``, and sets
       ``ERROR.FILL_TARGET`` at E + 1.
   * - ``STALL_COUNT``
     - Counts every cycle in which the occupancy is above 0 and no query
       leaves the queue.
     - Counts such a cycle only if the dispatcher sees ``ENABLE`` at 1 in it.

A beat with an invalid target and a mask of zero sets ``FILL_TARGET`` once,
as either fault alone does. A write of 1 to ``ERROR`` bit 2 whose clearing
edge is the E + 1 of a beat with a mask of zero leaves the flag set, since
the event wins over the clear (section 7.3). A clear at any later edge clears
the flag.

The dispatcher sees a new ``ENABLE`` from the ``clk`` cycle that starts
1 ns after the ``axi_clk`` edge that completes the write to ``CONTROL``. From
that cycle on, queries stop leaving the queue or may leave it again, and in
revision ECO 2 stall cycles stop or start counting in that same cycle. With
``ENABLE`` at 0, a queue that holds queries therefore adds nothing to
``STALL_COUNT`` in ECO 2 and one count per cycle in the other revisions.

The speed grade behaves as revision ECO 2. Revision ECO 3, made on ECO 2 and
on the grade alike, adds the field of section 12.1.

Revision B behaves as revision ECO 3 at every port and register. It has both
behaviours of ECO 2 and ``STATUS.QUEUE_PEAK``, so the ECO 2 column above and
the ECO 3 row below apply to it. It adds no field, latency or throughput. The
clock gates of its SRAMs open in exactly the cycles in which an SRAM is read
or written, so they cannot be seen at the ports.

.. list-table:: STATUS bits 12:9 by revision
   :header-rows: 1

   * - Revision
     - Bits 12:9
   * - Base, ECO, ECO 2, 1100 MHz grade
     - Read 0
   * - ECO 3 of both grades, revision B
     - ``QUEUE_PEAK``

12.1 Queue peak
---------------

``STATUS.QUEUE_PEAK`` is the largest queue occupancy, 0 to 8, since the last
core reset. It is read-only. A core reset clears it together with the
occupancy, and scan shift destroys it as it destroys all state. The peak
includes the occupancy of the current cycle, so both fields change at the same
``clk`` edge and a read never returns a peak below the occupancy field of the
same read.

The occupancy counts the queries that wait in the queue. It changes at the
edges given below, where E is the edge that samples a query on ``query_data``.

.. list-table:: Occupancy edges
   :header-rows: 1

   * - Event
     - Edge
   * - A query is written into a queue that holds queries
     - Occupancy rises at E + 1
   * - A query is written into an empty queue and the dispatcher takes it in
       the cycle after E (bypass)
     - Occupancy stays 0
   * - A query is written into an empty queue and is not taken in the cycle
       after E
     - Occupancy rises at E + 1
   * - The dispatcher takes the query at the head of a queue that holds
       queries
     - Occupancy falls at the edge that ends the cycle of the take
   * - A query is written and another leaves in the same cycle
     - Occupancy unchanged

A dropped query (section 3.3) does not enter the occupancy. The dispatcher
takes a query only while ``CONTROL.ENABLE`` is 1 as it sees it (section 12). A
query that leaves the queue, or passes it by the bypass, returns its credit in
the cycle that starts at the edge ending the cycle of the take, exactly one
cycle after the take, and the 8 initial credits take the cycles in which no
credit is returned. At the ports, the occupancy after an edge T is therefore
the number of queries sampled at edges before T and not dropped, less the
returned credits that are high in cycles starting at T or earlier, and the
peak is the largest occupancy after any edge since the core reset.
