===========================
Release 1.4 sign-off run
===========================

1. Run
======

Release 1.4 is commit ``f8ec88c``. ``make -j2 signoff THREADS=8`` ran once
on a clean checkout of that commit, with an empty build folder. It built the
lane, the base block, the ECO revision, ECO 2 and ECO 3 at 1000 MHz and both
levels of the 1100 MHz grade and its ECO 3 from synthesis to GDS, ran the
sign-off command with ``--release`` on the eight levels, two at a time, ran
the proofs of the three ECOs and of the grade with their failing cases and
the ECO 3 start-check self-test, checked the six released final DEFs against
``eco/release_1.3.sha256``, and ran the project's own checks on the four
1000 MHz revisions, on the grade and on its ECO 3. It took 6,807
seconds of wall time (113 minutes) and exited 0.

A start on commit ``7bc695d`` stopped after four seconds: under ``-j2`` the
ECO 3 start-check self-test ran before the start layouts existed, since it
named no prerequisite. ``f8ec88c`` adds them and changes nothing else.

CI (``.ci/run``) ran on a clean clone of ``7bc695d`` during this work and
passed, in 1,355 seconds on the shared machine.


2. Verdicts
===========

The last lines of each level's run and of the checks::

    SIGNOFF PASS nts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nts_lane_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nts_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS nts_1100: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS nts_eco2: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS nts_eco3: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS nts_1100_eco3: 32 passed; not applicable: antenna, rebuilt
    checks: 8 of 8 passed, revision base, inputs final
    checks: 8 of 8 passed, revision eco, inputs final
    checks: 8 of 8 passed, revision eco2, inputs final
    checks: 9 of 9 passed, revision 1100, inputs final
    checks: 8 of 8 passed, revision eco3, inputs final
    checks: 9 of 9 passed, revision 1100_eco3, inputs final

The manifest check::

    build/flow/nts_lane/final.def: OK
    build/flow/nts/final.def: OK
    build/flow/nts_eco/final.def: OK
    build/flow/nts_eco2/final.def: OK
    build/flow/nts_lane_1100/final.def: OK
    build/flow/nts_1100/final.def: OK

Both floorplan checks of ``make flow-eco3-checks`` passed. The final DEFs of
both ECO 3 levels were equal, by sha256, to those of the recorded runs in the
working tree (``283bcf8d...2882`` and ``94ad0909...1586``).

``make views`` was not run on the release checkout, for lack of time in the
session. The views of both ECO 3 revisions were built and read back from the
same layouts in the working tree (``make views-eco3 views-1100-eco3``, every
read-back check PASS), and the views of the other revisions come from
layouts equal to release 1.3's.
