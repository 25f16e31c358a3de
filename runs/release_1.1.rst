===========================
Release 1.1 sign-off run
===========================

1. Run
======

Release 1.1 is commit ``ec86729``. ``make -j2 signoff THREADS=8`` ran once on
a clean checkout of that commit, next to the specification's locked files, so
that the lock check compared them. It built both levels from synthesis to GDS
with their spare cells, made the ECO revision from the routed base block by
its unchanged script, ran the sign-off command with ``--release`` on the lane,
then on the base block and the ECO block side by side, proved the ECO equal to
the base with the equivalence tool, and ran the project's own checks on both
revisions. It took 2,142 seconds of wall time (36 minutes) and exited 0.
``make views`` then built and read back the hand-off views of both levels in
both revisions in 55 seconds, with 12 read-back checks passed, and exited 0.

2. Verdicts
===========

The sign-off command's verdicts read::

    SIGNOFF PASS nts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nts_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every record check found the main figures within 2% of ``runs/signoff.csv``
(17, 19 and 20 items), and the goals passed (1, 5 and 6 items, the die area
and the ECO's disturbed cells among them). The ECO's ``frozen`` check passed
all 8 items against the base's final DEF. The DRC took 268 s on the lane and
1,560 s and 1,592 s on the two blocks. The equivalence tool proved the ECO's
routed netlist equal to the base's, register by register with the eight lanes
compared at their pins (``make eco-equivalence``).

The project's own checks printed, for the base revision::

    timing        PASS  worst setup slack 10.7 ps (func SS), worst hold slack 7.0 ps (func FF)
    clock         PASS  clk insertion 477.9 ps, skew 62.2 ps; axi_clk insertion 462.1 ps, skew 5.0 ps, offset +0.4 ps
    floorplan     PASS  lane start utilization 53.9%, lane aspect 1.473, block aspect 2.375, channel width 10.368 um
    slvt          PASS  lane 0.0%, top 0.0%, block 0.0%, at most 25%
    ir            PASS  VDD 1.532%, VSS 1.834%, lane and top added, at most 3% per rail
    scan          PASS  21 chains, 30502 flops, each shifted through its exact length
    ports         PASS  149 fill and 74 result ports at 500 ps or more on clk, least 500.0 ps (fill_tready)
    xcheck        PASS  four states, no control output unknown after both resets
    checks: 8 of 8 passed, revision base, inputs final

and for the ECO revision the same lines, with the flat timing at 9.8 ps
setup and 7.0 ps hold, ending ``checks: 8 of 8 passed, revision eco, inputs
final``. The floorplan check held the spare clusters of both levels in each
revision (16 and 42 clusters, farthest logic cell 14.4 and 20.7 um).

The figures of the run are those of runs lane-19, block-17 and eco-2, which
the README gives.

3. Left out
===========

The DRC ran on 36 of the lane's 126 windows and on 290 of each block's 1,450
windows. The kit has no LVS deck, so the GDS was traced to the cells' pins
only. No ``[[fault]]`` is listed, so the faults check had nothing to judge.
The mutant proofs (``make mutant-proofs``) are not part of ``make signoff``
and were not repeated here. No spare cell was claimed.
