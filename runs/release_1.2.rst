===========================
Release 1.2 sign-off run
===========================

1. Run
======

Release 1.2 is commit ``0e13684``. ``make -j2 signoff THREADS=8`` ran once on
a clean checkout of that commit, with an empty build folder, next to the
specification's locked files, so that the lock check compared them. It built
both levels from synthesis to GDS with their spare cells, made the ECO
revision from the routed base block, made ECO 2 from the ECO revision's final
DEF after checking its sha256 against the release 1.1 manifest, ran the
sign-off command with ``--release`` on the lane and then on the three blocks,
two at a time, ran the proofs of both ECOs and their failing cases with the
equivalence tool, and ran the project's own checks on all three revisions. It
took 2,764 seconds of wall time (46 minutes) and exited 0. ``make views``
then built and read back the hand-off views of both levels in all three
revisions in 64 seconds, with 16 read-back checks passed, and exited 0.

The rebuilt final DEFs of the lane, the base block and the ECO block have the
checksums of ``eco/release_1.1.sha256``, and ECO 2's final DEF and claim
table are equal to those of run eco2-1 (sha256 ``e98505be...7c53``).

2. Verdicts
===========

The sign-off command's verdicts read::

    SIGNOFF PASS nts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nts_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS nts_eco2: 32 passed; not applicable: antenna, rebuilt

Every record check found the main figures within 2% of ``runs/signoff.csv``
(19 or 20 items a level), and the goals passed. ECO 2's ``frozen`` check
passed 15 items against the ECO revision's final DEF, its disturbed cells
goal read 0, and its ``faults`` check caught all three deliberate bugs of the
patch. The DRC took 722 s on ECO 2. The equivalence tool proved the ECO equal
to the base, ECO 2 equal to its patched RTL and, on every register but the
two that the patch changes, to the ECO revision; each failing case ended
with exit 1.

The project's own checks ended::

    checks: 8 of 8 passed, revision base, inputs final
    checks: 8 of 8 passed, revision eco, inputs final
    checks: 8 of 8 passed, revision eco2, inputs final

The figures are those of runs lane-19, block-17, eco-2 and eco2-1, which the
README gives.

3. Left out
===========

The DRC ran on 36 of the lane's 126 windows and on 290 of each block's 1,450
windows. For ECO 2's changed nets the further draws and the own window check
of the ECO 2 run record, section 8, were not repeated here. The kit has no
LVS deck, so the GDS was traced to the cells' pins only. The mutant proofs
(``make mutant-proofs``) and ``make eco2-drc-windows`` are not part of
``make signoff``. No spare flop was claimed.
