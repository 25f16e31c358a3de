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

Six survivors remained after commit ``c7d71dd``. Each mutation is written as
a patch in ``tests/cases/mutants`` and applied to a copy of the RTL below
``build/``, so the RTL itself is never changed. The block's mutants sit in one
lane instance, and the patches change the lane module, so every lane carries
them. Three were read as equivalent and were given to the equivalence checker.
The other three change only when the MLP issues, and a new bench check now
catches them. The outcome of each is given below.

.. list-table:: Outcome of the remaining survivors
   :header-rows: 1

   * - Mutant
     - Patch
     - Outcome
   * - Block 17, ``nts_lane_mlp.sv:186``, bit 4 of ``count`` stuck at 1 in
       ``count >= LAYER2_START``
     - ``block17_count_bit4``
     - Proved equal to the RTL at the lane's ports
   * - Lane 23, ``nts_lane_addr.sv:40``, ``input_valid`` not reset
     - ``lane23_input_valid_reset``
     - Differs at the lane's ports; the proof at the block's ports ended
       undecided, so the mutant stays listed
   * - Lane 101, ``nts_lane_mlp.sv:443``, ``readout_hidden`` stuck at 1
     - ``lane101_readout_hidden``
     - Differs at the lane's ports; the proof at the block's ports ended
       undecided, so the mutant stays listed
   * - Block 101, ``nts_lane_mlp.sv:196``, ``need_high`` stuck at 1 in
       ``!need_high``
     - ``block101_need_high_term``
     - Caught by the fills run, latency 59 against 57
   * - Lane 100, ``nts_lane_mlp.sv:192``, ``need_high`` stuck at 1
     - ``lane100_need_high``
     - Caught by the fills run, latency 59 against 57
   * - Lane 105, ``nts_lane_mlp.sv:191``, ``count_input == 8`` inverted in
       ``need_coarse``
     - ``lane105_need_coarse``
     - Caught by the fills run, latency 60 against 57


4. Proofs from reset
====================

Each proof synthesizes the patched copy and runs two proofs on it: the RTL
against the mutant's netlist, and the mutant's RTL against the same netlist.
``make mutant-proofs`` runs the proof that stands (block mutant 17) and
``make mutant-proofs-open`` the two that ended undecided. Both start from the reset, ``rst_n`` low (at the block also
``s_axi_aresetn``) with ``scan_en`` at 0, and compare every output port in
every later cycle. Two passes together prove the mutant equal to the RTL
at those ports. The checker's result lines are kept in the tool notes
(Ashburton-NTS tool set, section 6). ``make mutant-proofs-selftest`` runs the
same proof on lane mutant 100, which lengthens every query's latency, and it
ends not equivalent, as it must.

Block mutant 17 was proved at the lane's ports, both proofs together in
under a minute. ``count`` takes 0 to 39 and ``LAYER2_START`` is 32, so setting bit 4
never changes the comparison. Because the lane's ports take any input, the
proof covers every lane instance of the block.

Lane mutant 23 lets ``input_valid`` load ``lane_query_valid`` during reset.
At the lane's ports the RTL against the mutant's netlist is not equivalent.
The checker's counterexample raises ``lane_query_valid`` in the cycle in which
``rst_n`` rises, while the lane's own reset register still holds the lane in
reset, so the mutant takes a query that the RTL drops (first difference at the
chip enable of latent bank 0). Inside the block this cannot happen, because
the lane's reset is the third stage of the reset tree and the dispatcher's
``lane_query_valid`` is reset from the second, so it is low at every edge at
which the lane is in reset. At the block's ports the proof ended undecided
three times: after 1559 s of search, after 1647 s once the synthesis stages
were read, and after 1112 s with registers without reset chosen freely after
the reset, a weaker claim that the checker allows. The block with all eight
lanes is far larger than the lane, and in every run the checker found no
relation between the two designs' registers. The mutant is therefore not
proved.

Lane mutant 101 rewrites the hidden entries in every cycle instead of once per
layer-1 pass. At the lane's ports it is not equivalent either. The
counterexample sends 58 queries into the lane after the reset while
``lane_query_free`` never pulses, so later queries overwrite the rows of
queries still in the MLP, where the top sends a lane at most two queries at a
time. At the block's ports the proof of the RTL against the mutant's netlist
ended undecided after 1167 s of search. The mutant's RTL against the same
netlist passed in about 90 s, so the size of the block alone does not stop
the checker. By reading, the hidden entries of the two designs agree only
while every lane holds at most two queries, which the checker would have to
find from the dispatcher's slot counts. The mutant is therefore not proved
either.

No bench check can catch these two, since inside the block they change no
output. They stay listed as survivors, equivalent by reading inside the block
only. ``make mutant-proofs-open`` repeats both block-level proofs, for a run
with a larger budget (``PROOF_WALL``, in seconds) or a later checker.

The results of the proof runs are given below.

.. list-table:: Proof runs
   :header-rows: 1

   * - Mutant
     - Ports
     - RTL against the mutant's netlist
     - Mutant's RTL against its netlist
   * - Block 17
     - Lane
     - Equivalent
     - Equivalent
   * - Lane 23
     - Lane
     - Not equivalent
     - Equivalent
   * - Lane 23
     - Block
     - Undecided (1559 s, 1647 s, 1112 s)
     - Not run to its end
   * - Lane 101
     - Lane
     - Not equivalent
     - Equivalent
   * - Lane 101
     - Block
     - Undecided (1167 s)
     - Equivalent
   * - Lane 100, the self-test
     - Lane
     - Not equivalent
     - Equivalent


5. Issue-hold test
==================

Reading the three latency mutants again showed that they change the latency
of every query, not only under fills. Without fills MAC cycle 0 is read at
E + 9, where E is the edge that samples the query. With ``need_high`` stuck at
1, MAC cycle 0 also waits for the second bias row, which is present at
E + 11, so the latency becomes 59. With ``need_coarse`` inverted, MAC cycle 0
waits for the coarse level, present at E + 12, and the latency becomes 60.
The latency run holds latency only to the bound of 68 cycles, so neither was
caught. The earlier reading that latency stays at 57 had not been measured.

The specification (section 5.1) now states at which MAC cycle the MLP holds
for which row, and from which edge each row is present. The reference model
gives the edge at which a query's result is offered with fill beats around
it, and the generator writes 16 bursts with their latencies at N = 16 and
N = 8 to ``tests/cases/hold_bursts.hex``. Each burst rewrites word 255 of the
latent banks, which no query reads, and starts at the edge at which its row
would be read, so the rows before it keep their edges. The fills run sends
each burst against eight queries in an idle block, one to each lane, and
checks the exact latency. The expected latencies at N = 16 are given below.

.. list-table:: Hold bursts and expected latency at N = 16
   :header-rows: 1

   * - Row held back
     - Beats
     - Latency
   * - Coarse level
     - 0, 1, 3, 5
     - 57
   * - Coarse level
     - 6, 9, 14, 20
     - 58, 61, 66, 72
   * - Second bias row
     - 1, 2, 5, 9, 14
     - 57
   * - Second bias row
     - 15, 17, 24
     - 58, 60, 67

``make mutant-bench`` applies each patch to a copy, builds the bench there and
runs the fills run, which must fail. All three failed at the first burst,
which has no beats, with these lines::

    mutant block101_need_high_term: caught by the fills run
    [cycle 37422] fills: query 00330004ae3df90a: result offered 59 cycles after the query, expected 57
    mutant lane100_need_high: caught by the fills run
    [cycle 37422] fills: query 00330004ae3df90a: result offered 59 cycles after the query, expected 57
    mutant lane105_need_coarse: caught by the fills run
    [cycle 37666] fills: query 0033010224938000: result offered 60 cycles after the query, expected 57

On the unchanged RTL the block's bench and coverage checks of the sign-off
command passed (run ``build/mutant-work/nts-bench``): all 12 runs, 16 columns,
5.000 cycles per texel, 57 cycles of latency, 100% of lines and 98.9% of
branches. The 12 runs took 1.8 s of simulation together. The fills run also passed on a
bench built at N = 8, where the expected latencies are 97 to 112, so the
model's figures at N = 8 were checked as well. The sign-off command runs
N = 16 only.

6. Mutants checks after the change
==================================

The mutants checks of both levels were run again on the working tree with the
new bench check (runs ``build/mutant-work/nts-mutants`` and
``build/mutant-work/nts_lane-mutants``). The draw kept its numbers, and both
checks passed. The results are given below.

.. list-table:: Mutants caught after the issue-hold test
   :header-rows: 1

   * - Run
     - Commit ``c7d71dd``
     - Now
   * - Block, all modules
     - 29 of 30
     - 29 of 30
   * - Block, control logic
     - 19 of 20
     - 20 of 20
   * - Lane, all modules
     - 29 of 30
     - 29 of 30
   * - Lane, control logic
     - 17 of 20
     - 19 of 20

Block mutant 101 and lane mutants 100 and 105 are now caught by the fills
run. Block mutant 101 sits in lane 6 alone, which shows that the eight
queries of each burst reach every lane. The survivors are block mutant 17, which is proved equivalent, and lane
mutants 23 and 101, which are not proved. The command also set aside block
mutant 11 and lane mutants 6 and 8, which change only an SRAM's idle pins or
a clock gate's test pin, as it did before. The whole sign-off runs were not
repeated.
