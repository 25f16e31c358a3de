======================================
First function runs: bench and mutants
======================================

The bench, the coverage and the mutation check were first run on commit
``c4a1e21`` with ``signoff run signoff/nts.toml --only bench``, ``--only
coverage`` and ``--only mutants``. Every one of the twelve runs passed, and
the figures below were printed.

.. list-table:: Bench figures at 16 MAC columns
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - ``bench_mac_columns``
     - 16
     - 8 to 16
   * - ``bench_cycles_per_texel``
     - 5.000
     - 80 / N = 5
   * - ``bench_latency_cycles``
     - 57
     - 28 + 640 / N = 68

Coverage reached 100% of the lines and 98.9% of the branches. The two
branches that no run takes are in ``nts_lane_requant.sv`` (line 122) and
``nts_regs.sv`` (line 195).

The mutation check caught 29 of 30 mutants over all modules and 18 of 20 in
control logic, against bars of 26 and 14. Eleven mutants were set aside by
the check's own rule (idle RAM pins, unused reads or scan mode) and redrawn.
The check reported three survivors, and each was read against the RTL. Later
runs revisit them, with the lane's own, in ``mutant_survivors.rst``.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Reading
   * - 17: ``nts_lane_mlp.sv:186``, bit 4 of ``count`` stuck at 1 in
       ``count >= LAYER2_START``
     - ``LAYER2_START`` is 32 at 16 columns. Setting bit 4 moves counts 0 to
       15 to 16 to 31, which stay below 32, and leaves the others alone, so
       the comparison never changes. No test can catch it.
   * - 95: ``nts_lane_interp.sv:58``, ``feature_valid`` inverted
     - The feature rows of the MLP slot are then written in every cycle but
       the right one. The interpolator holds its output for at least two
       more cycles, and the MLP reads a feature row at least one cycle after
       it is written, so the row holds the right features when read.
   * - 101: ``nts_lane_mlp.sv:196``, ``need_high`` stuck at 1
     - The MLP then waits for the second bias row before every issue, not
       only before its first use. That row is read four cycles after the
       fine row, ahead of the first issue, unless a latent fill burst delays
       it, and then only the latency grows. The interface definition bounds
       latency only without fills, so no port-level check can see it.

These readings come from the RTL and were not proved. None of them shows a
gap in the bench's checks of values, order or timing that the interface
definition fixes, and the three survivors stay listed here.
