==========================================
Mutant survivors of the block and the lane
==========================================

1. Survivors
============

The whole sign-off runs of commit ``fc66130`` passed their mutants checks
with eight survivors: three in the block's run and five in the lane's, where
the lane is tested through the block's bench. Each was read against the RTL,
and two showed a gap in the bench.

* Block 95, ``nts_lane_interp.sv:58``, ``feature_valid`` inverted. The
  interpolator's held output keeps writing the last row into its slot after
  the slot is cleared, so a later query in that lane sees a stale coarse row
  and, when a latent fill burst holds back its own coarse row, returns a wrong
  value. The bench's sweep of bursts against queries stepped one offset a
  query while the dispatcher turns one lane a query, so each lane met only
  half the offsets. A second sweep now sends eight queries at each offset
  from -6 to 24 cycles.
* Lane 27, ``nts_lane_requant.sv:176``, bit 15 of channel 2's rounded code
  stuck at 0. No pool result on channel 2 reached 2^17, where that bit sets,
  so overflow to infinity was tested only below it. Parameter set 3 of the
  generated cases now has E = -2 and fixed output biases on outputs 0 and 1,
  and channel 2 gives 46 results at 2^17 or more and one that rounds up to it.

2. Results
==========

The mutants checks of the whole runs before and after the two bench changes
(commit ``c7d71dd``) are given below.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Block, all modules
     - 29 of 30
     - 29 of 30
   * - Block, control logic
     - 18 of 20
     - 19 of 20
   * - Lane, all modules
     - 28 of 30
     - 29 of 30
   * - Lane, control logic
     - 17 of 20
     - 17 of 20

The bench figures did not move: 16 columns, 5.000 cycles per texel and 57
cycles of latency.

3. Remaining survivors
======================

The survivors that remain are read below. These readings come from the RTL
and were not proved.

.. list-table:: Remaining survivors
   :header-rows: 1

   * - Mutant
     - Reading
   * - Block 17, ``nts_lane_mlp.sv:186``, bit 4 of ``count`` stuck at 1 in
       ``count >= LAYER2_START``
     - ``count`` takes 0 to 39 and ``LAYER2_START`` is 32. Setting bit 4
       moves 0 to 15 to 16 to 31 and 32 to 39 to 48 to 55, so the comparison
       never changes. The mutant is equivalent.
   * - Lane 23, ``nts_lane_addr.sv:40``, ``input_valid`` not reset
     - The lane's reset comes one stage after the dispatcher's, whose query
       valid is already low at every edge while the lane is in reset, and
       every flop that ``input_valid`` feeds is reset too. Inside the block
       the mutant is equivalent.
   * - Block 101 and lane 100, ``nts_lane_mlp.sv:196`` and ``:192``,
       ``need_high`` stuck at 1; lane 105, ``nts_lane_mlp.sv:191``,
       ``count_input == 8`` inverted in ``need_coarse``
     - The MLP waits for a row that always arrives before more of its issues.
       Without fills the row is there before the first issue, and latency
       and throughput stay at 57 and 5.000. With fills the interface
       definition bounds no latency, so no check at the ports can see the
       extra cycles.
   * - Lane 101, ``nts_lane_mlp.sv:443``, ``readout_hidden`` stuck at 1
     - The hidden entries are rewritten every cycle from a register that
       changes only at a pass's last accumulation, so the rewrites store the
       same values. The one harmful rewrite, after the layer-2 read-out,
       comes after that query's last layer-2 read and is replaced before the
       next query reads it. At 16 columns the mutant is equivalent at the
       ports.

The RTL's assertion that a row is written once per query also catches block
mutant 95, but the mutants check runs without assertions, so the bench's value
checks must catch it on their own, as they now do.
