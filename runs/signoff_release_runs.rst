===============================================
Sign-off of the base revision at the release bars
===============================================

1. Runs
=======

The specification's locked limits now bound the die area of each level
(11,600 um2 for the lane, 139,500 um2 for the block). With those limits in
``signoff/``, the sign-off command ran whole with ``--release`` on both levels
of the base revision: the lane of run lane-18 and the block of run block-16
(commit ``1e73bbc``, the clock gate fix of ``block_clock_insertion.rst``).
Run block-16 had first run whole with ``--record``, which renewed the block's
row of ``runs/signoff.csv``, and the lane's run with ``--record`` found its
figures unchanged. Both release runs passed::

    SIGNOFF PASS nts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nts: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars the command judged the same checks as the whole runs
before, with the new goal on the die area, and compared every main figure
with ``runs/signoff.csv`` (``record``, 17 and 19 items passed). The block's
run took 30 minutes on a loaded machine, 1,788 seconds of it in DRC. The
same release run of the block on run block-15, before the clock gate fix,
passed too.

The project's own checks then ran on both release runs (``make checks``)::

    timing        PASS  worst setup slack 29.9 ps (func SS), worst hold slack 9.6 ps (func FF)
    clock         PASS  clk insertion 486.3 ps, skew 66.8 ps; axi_clk insertion 460.8 ps, skew 5.5 ps, offset -0.1 ps
    floorplan     PASS  lane start utilization 53.9%, lane aspect 1.473, block aspect 2.375, channel width 10.368 um
    slvt          PASS  lane 0.0%, top 0.0%, block 0.0%, at most 25%
    ir            PASS  VDD 1.538%, VSS 1.873%, lane and top added, at most 3% per rail
    scan          PASS  21 chains, 30502 flops, each shifted through its exact length
    xcheck        PASS  four states, no control output unknown after both resets

2. Figures
==========

The main figures of the two release runs are given below.

.. list-table:: Release-run figures, base revision
   :header-rows: 1

   * - Figure
     - ``nts_lane`` (lane-18)
     - ``nts`` (block-16)
   * - Die area (goal)
     - 11,554 um2 (at most 11,600)
     - 138,998 um2 (at most 139,500)
   * - Setup slack, SS
     - +44.2 ps
     - +36.8 ps
   * - Hold slack, worse of SS and FF
     - +9.6 ps
     - +10.9 ps
   * - Static IR drop, worse rail
     - 0.17%
     - 1.70%
   * - Power at TT, workload
     - 36.07 mW
     - 292.64 mW, lanes included
   * - Placed cells
     - 20,534
     - 22,852
   * - Wire length
     - 147,188 um
     - 361,140 um

3. Worst paths
==============

The five worst setup paths at SS and hold paths at FF of each level's release
run are given below, from ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of the run folders. Times are in ps.

.. list-table:: Lane, setup at SS
   :header-rows: 1

   * - Start
     - End
     - Slack
     - What dominates
   * - ``u_addr.input_data[4]``
     - ``u_addr.stage1_coarse_x0[2]``
     - +44.2
     - 857 ps of logic in 18 cells, a ripple of eight full adders in the
       coarse coordinate's sum
   * - ``u_mlp.readout[360]``
     - ``u_requant.total[95]``
     - +51.5
     - 882 ps in 22 cells, eleven of them full adders of the requantizer's
       total
   * - ``u_addr.input_data[4]``
     - ``u_addr.stage1_coarse_x0[1]``
     - +52.6
     - the same adder ripple as the first path
   * - ``u_requant.total[26]``
     - ``u_requant.normal_exponent[6]``
     - +53.8
     - 858 ps in 26 cells of the leading-one search that sets the exponent
   * - ``u_requant.total[26]``
     - ``u_requant.normal_exponent[5]``
     - +53.9
     - the same search as the fourth path

.. list-table:: Lane, hold at FF
   :header-rows: 1

   * - Start
     - End
     - Slack
     - What dominates
   * - ``u_mlp.g_slot[0].bias_high[74]``
     - ``u_mlp.readout[239]``
     - +9.6
     - a direct flop-to-flop path (39 ps) whose capture clock comes 22 ps
       after the launch clock
   * - ``u_requant.total[72]``
     - ``u_mlp.accumulator[181]``
     - +9.8
     - the same, 36 ps of data against 21 ps of skew
   * - ``u_mlp.g_slot[0].bias_high[19]``
     - ``u_mlp.accumulator[331]``
     - +10.1
     - the same, 39 ps against 21 ps
   * - ``u_mlp.g_slot[1].out_bias[26]``
     - ``u_mlp.g_slot[0].out_bias[26]``
     - +10.1
     - the same, 42 ps against 28 ps
   * - ``u_mlp.accumulator[258]``
     - ``u_mlp.readout[259]``
     - +10.4
     - the same, 37 ps against 23 ps

.. list-table:: Block, setup at SS
   :header-rows: 1

   * - Start
     - End
     - Slack
     - What dominates
   * - ``query_data[29]``
     - ``u_query_in.port_data[29]``
     - +36.8
     - the port's 650 ps outside the block, the capture register's clock
       66 ps before the mean arrival that the budget counts from, and five
       hold buffers (143 ps) that the fast corner needs on the input
   * - ``query_data[37]``
     - ``u_query_in.port_data[37]``
     - +36.9
     - the same as the first path
   * - ``query_data[42]``
     - ``u_query_in.port_data[42]``
     - +37.4
     - the same
   * - ``query_data[41]``
     - ``u_query_in.port_data[41]``
     - +37.9
     - the same
   * - ``query_data[1]``
     - ``u_query_in.port_data[1]``
     - +37.9
     - the same, with four hold buffers and one larger buffer

.. list-table:: Block, hold at FF
   :header-rows: 1

   * - Start
     - End
     - Slack
     - What dominates
   * - ``u_fill.beat_data[77]``
     - ``u_fill.lane_fill_data[54]``
     - +10.9
     - a direct flop-to-flop path (38 ps) from the fill port's gated clock to
       the lane fill gate's, whose clock comes 35 ps later
   * - ``u_collect.gen_entry[14].stored_data[16]``
     - ``u_collect.gen_entry[9].stored_data[16]``
     - +11.5
     - the same between two reorder entries' gates, 35 ps against 33 ps
   * - ``u_query_in.gen_entry[6].stored[20]``
     - ``u_query_in.gen_entry[7].stored[20]``
     - +11.6
     - the same between two query queue entries, 36 ps against 35 ps
   * - ``u_collect.gen_entry[11].stored_data[15]``
     - ``u_collect.gen_entry[9].stored_data[33]``
     - +11.6
     - the same as the second path
   * - ``u_collect.gen_entry[11].stored_data[32]``
     - ``u_collect.gen_entry[9].stored_data[32]``
     - +11.7
     - the same as the second path

The ``axi_clk`` group of the block is left out of the block's tables, because
its worst setup slack is +277.6 ps and its worst hold slack +20.2 ps.

4. What the runs leave out
==========================

The DRC deck ran on 36 of the lane's 126 windows and on 290 of the block's
1,450 windows, drawn at random, and 355,280 markers of the block lie in 13
rules that stock blocks break too, which the command does not judge. The kit
has no LVS deck, so the GDS was traced to the cells' pins and no device was
extracted. The SRAMs have typical-only views with a 10% derate, so every
slack through them is an estimate. The lane's run left four mutant
survivors (23, 100, 101 and 105). The block's run read a testbench that
already held the directed fill-hold test of ``mutant_survivors.rst``, which
was not committed yet, and left one survivor (17). That record treats each. No ``[[fault]]`` is listed, so the faults check had nothing to judge.
