=====================================
Block clock insertion and clock gates
=====================================

1. Cause
========

In run block-15 the first balancing round of the block's tree found the
registers behind the gates of the west half (``clk_0_gates``) at 539.7 ps,
about 97 ps after the lanes' registers (442.8 ps). The target of the rounds is
the latest group, so the trunk got six extra buffers to delay the lanes, and
every other group was delayed to it::

    cts: round 1, target 539.7 ps, lanes' registers at 442.8 ps, clk_0_registers 282.4,
         clk_0_gates 539.7, clk_1_registers 264.1, clk_1_gates 365.7, ...

Each clock gate of the top was timed on its own in a scratch session of the
clock tree stage at SS, with the gate's place, the spread of its registers and
the depth of the tree below it. Two gates stood out.

.. list-table:: Late clock gates in block-15, before delay buffers
   :header-rows: 1

   * - Gate
     - Place (um)
     - Registers
     - Spread of the registers in x (um)
     - Tree depth
     - Register arrival (ps)
   * - ``u_dispatch.u_dispatch_gate``
     - 68.8, 125.4
     - 50
     - 25.1 to 413.7
     - 6
     - 539.7
   * - ``u_regs.gen_counter[1].u_counter_gate``
     - 176.8, 127.0
     - 32
     - 26.6 to 36.5
     - 3
     - 436.9
   * - Every other gate of ``clk``
     - next to its registers
     - 9 to 147
     - at most 96
     - 1 to 4
     - 266 to 383

The dispatcher's gate clocks the lane query registers, which the placer spreads
along the spine towards the lanes that they feed, and the collector's tag
registers at the east end. One gated tree across 390 um of spine needed six
levels. The counter gate was placed 140 um from its registers.

2. Fix
======

The clock tree stage (``flow/cts_nts.tcl``) now splits the registers of each
clock gate into stretches of at most ``cts.gate_span`` (100 um) along the
spine, gives each stretch beyond the first a clone of the gate on the same
clock, enable and test enable, and places every gate at the middle of its
registers. The dispatcher's gate became three gates, for 45, 1 and 4
registers. No other gate was split. The first round then reads::

    cts: u_dispatch.u_dispatch_gate.u_icg split into 3 gates for 50 registers
    cts: round 1, target 442.8 ps, lanes' registers at 442.8 ps, clk_0_registers 266.9,
         clk_0_gates 359.3, clk_1_registers 266.4, clk_1_gates 322.1, axi_clk_registers 116.8,
         axi_clk_gates 170.0

Every group now lies before the lanes' registers, so the lanes set the target,
the trunk gets no extra buffer, and the rounds end after seven instead of
nine.

3. Results
==========

The figures below compare run block-15 (commit ``c7d71dd``) with run block-16,
which is the same flow with the fix, on the unchanged lane of run lane-18. The
figures across the hierarchy come from ``make checks-clock`` on each block's
whole sign-off run, and the rest from those runs' reports.

.. list-table:: Clock before and after the fix
   :header-rows: 1

   * - Figure
     - block-15
     - block-16
   * - ``clk`` insertion across the hierarchy (limit 595 ps)
     - 585.4 ps
     - 486.3 ps
   * - ``clk`` skew across the hierarchy (limit 100 ps)
     - 73.8 ps
     - 66.8 ps
   * - ``axi_clk`` mean insertion against ``clk``'s
     - +9.6 ps
     - -0.1 ps
   * - Extra trunk buffers
     - 6
     - 0
   * - Delay buffers after leaf roots and in front of gates
     - 246
     - 108
   * - Clock gates at the top
     - 48
     - 50
   * - Clock power of the top, at TT for the workload
     - 1.177 mW
     - 1.064 mW
   * - Placed cells of the top
     - 24,604
     - 22,852
   * - Setup slack at SS, whole run
     - +17.8 ps
     - +36.8 ps
   * - Hold slack at FF, whole run
     - +12.4 ps
     - +10.9 ps

The report lines of ``make checks-clock`` read::

    block-15: clock tree: PASS clk insertion 585.4 ps, skew 73.8 ps; axi_clk insertion 578.1 ps, skew 18.9 ps, offset +9.6 ps
    block-16: clock tree: PASS clk insertion 486.3 ps, skew 66.8 ps; axi_clk insertion 460.8 ps, skew 5.5 ps, offset -0.1 ps

The latest register is in both runs a register of lane 6
(``u_lane_6/u_mlp.issued_input[2]``), so the insertion delay is now set by the
lanes' own tree and the H-tree, and leaves 108.7 ps to the 595 ps that the
neighbours' budgets assume. The clock power is the sign-off command's
``clock_power_mw`` of the top's own cells; the lanes' figure did not change.

4. Not checked
==============

The clones of the dispatcher's gate are proved against the RTL only by the
sign-off command's ``rtl`` and ``equiv`` checks of run block-16, which treat
clock gates as enables. The scratch session that timed each gate is not part
of the flow, and its figures for block-15 were read once.
