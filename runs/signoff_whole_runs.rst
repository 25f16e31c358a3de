==================================
Whole sign-off runs of both levels
==================================

1. Runs
=======

Both levels were built from synthesis to GDS (runs lane-18 and block-15 of
``runs.csv``) with the layout of commit ``a06eb24``, and the sign-off command
ran whole on each, the lane first, both with ``--record``. Both gave SIGNOFF
PASS::

    SIGNOFF PASS nts_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nts: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The block's run took 20 minutes, 1,192 seconds of it in DRC. Its check lines read::

    PASS  slack        36 of 36 items passed, 115 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 500 s
    PASS  ir           2 of 2 items passed, 581 s
    PASS  drc          3 of 3 items passed, 1192 s
    PASS  levels       1 of 1 items passed, 0 s

The project's own checks then ran on both runs (``make checks``)::

    timing   PASS  worst setup slack 11.1 ps (func SS), worst hold slack 5.1 ps (func FF)
    clock    PASS  clk insertion 585.4 ps, skew 73.8 ps; axi_clk insertion 578.1 ps, skew 18.9 ps, offset +9.6 ps
    floorplan PASS lane start utilization 53.9%, lane aspect 1.473, block aspect 2.375, channel width 10.368 um
    slvt     PASS  lane 0.0%, top 0.0%, block 0.0%, at most 25%
    ir       PASS  VDD 1.538%, VSS 1.873%, lane and top added, at most 3% per rail
    scan     PASS  21 chains, 30502 flops, each shifted through its exact length
    xcheck   PASS  four states, no control output unknown after both resets

``make signoff`` was then run on a clean checkout of commit ``fc66130``. It
built both levels from synthesis to GDS, ran the sign-off command whole on
each and the project's own checks, in 31 minutes of wall time. Both levels
gave SIGNOFF PASS again, the record check found every figure within 2% of
``runs/signoff.csv``, and the own checks printed the same lines as above. The
checkout stood apart from the specification's locked files, so its lock check
had nothing to compare; the runs above compared them and passed.

Two bench changes then caught two more mutants (``mutant_survivors.rst``).
The whole runs of both levels were repeated on commit ``c7d71dd`` with the
same layout, and both gave SIGNOFF PASS, the block's with its record check
within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS nts_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS nts: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2. Figures
==========

The main figures of the two runs are given below.

.. list-table:: Whole-run figures
   :header-rows: 1

   * - Figure
     - ``nts_lane``
     - ``nts``
   * - Setup slack, SS
     - +44.2 ps
     - +17.8 ps
   * - Hold slack, worse of SS and FF
     - +9.6 ps
     - +12.4 ps
   * - Static IR drop, VDD / VSS
     - 0.14% / 0.17%
     - 1.40% / 1.70%
   * - Power at TT, workload
     - 36.07 mW
     - 292.93 mW, lanes included
   * - Placed cells
     - 20,534
     - 24,604
   * - Wire length
     - 147,188 um
     - 361,165 um

3. What the runs leave out
==========================

The notes of the block's run say what it did not judge. The DRC deck ran on
290 of the block's 1,450 windows, drawn at random, and 355,272 markers lie in
13 rules that stock blocks break too, which the command does not judge. The
kit has no LVS deck, so the GDS was traced to the cells' pins and no device
was extracted, and the lanes were traced to their pins only. The block is
timed with the lane's Liberty views, so paths inside the lanes are judged by
the lane's run and by the flat timing check. Power comes from an activity run
without cell delays, so glitch power is left out, and the SRAMs count with
the fixed power per macro. The mutants check set 11 mutants aside by its own
rule and left three survivors, which ``function_first.rst`` reads. The clock
insertion delay of ``clk`` leaves 9.6 ps to its 595 ps limit.
