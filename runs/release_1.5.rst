===========================
Release 1.5 sign-off run
===========================

1. Run
======

Release 1.5 is commit ``c9570d2``. ``make -j2 signoff THREADS=8`` ran once
on a clean checkout of that commit, with an empty build folder, from 10:23
to 13:18 UTC on 2026-12-24. It built all ten levels from synthesis to GDS
(the lane, the base block, the ECO revision, ECO 2 and ECO 3 with its repair
at 1000 MHz, both levels of the 1100 MHz grade and its repaired ECO 3, and
both levels of revision B), ran the sign-off command with ``--release`` on
the ten levels, two at a time, ran the proofs of the three ECOs, of the grade
and of revision B with their failing cases and self-tests, checked the six
release 1.3 DEFs against ``eco/release_1.4.sha256`` and the two ECO 3 DEFs
against ``eco/eco3_repair.sha256``, and ran the project's own checks on every
revision, revision B's clock gate and SRAM gate checks with their bad inputs,
and ECO 3's window DRC check on both grades. It took 10,477 seconds of wall
time (175 minutes) and exited 0. From 10:47 to 11:47 the machine also ran
CI (``.ci/run``) on a clean clone of ``a1b4913`` beside it, which passed in
3,633 seconds.

``make views THREADS=8`` then ran on the same checkout and build, from 14:36
to 14:40 UTC: 228 seconds, exit 0, and all 40 read-back checks PASS (four
for each of the ten level views: LEF and Liberty, netlist with the SDC and
SPEF of each mode, and GDS).

The commits after ``c9570d2`` on main change CI's self-test list, the tool
notes and the records; no flow, setting, constraint or source that a level
reads.


2. Verdicts
===========

The last lines of each level's run and of the checks::

    SIGNOFF PASS nts_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nts_lane_b: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS nts_lane_1100: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nts: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nts_b: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS nts_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS nts_eco2: 31 passed; not applicable: lock, antenna, rebuilt
    SIGNOFF PASS nts_1100: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    SIGNOFF PASS nts_eco3: 31 passed; not applicable: lock, antenna, rebuilt
    SIGNOFF PASS nts_1100_eco3: 31 passed; not applicable: lock, antenna, rebuilt
    checks: 8 of 8 passed, revision base, inputs final
    checks: 8 of 8 passed, revision eco, inputs final
    checks: 8 of 8 passed, revision eco2, inputs final
    checks: 9 of 9 passed, revision 1100, inputs final
    checks: 8 of 8 passed, revision eco3, inputs final
    checks: 9 of 9 passed, revision 1100_eco3, inputs final
    checks: 9 of 9 passed, revision b, inputs final

The sign-off command's ``lock`` check is not applicable in a clean checkout,
which has no copy of the specification's lock beside it; in the working tree
``signoff lock`` gave LOCK PASS (0 of 19 locked files missing or changed, 0
pending rows off the locked list) on the same commit's files.

Revision B's own checks on the release layouts::

    timing   PASS  worst setup slack 13.4 ps (func SS), worst hold slack 4.7 ps (func FF)
    clock    PASS  clk insertion 486.4 ps, skew 63.3 ps; axi_clk insertion 461.8 ps, skew 5.0 ps, offset +4.5 ps
    ir       PASS  VDD 1.103%, VSS 1.341%, lane and top added, at most 3% per rail
    scan     PASS  21 chains, 30506 flops, each shifted through its exact length
    check_clock_gates: every SRAM clock pin is driven through its own gate, and every gate stands by its pin

The manifest check of the six release 1.3 layouts::

    build/flow/nts_lane/final.def: OK
    build/flow/nts/final.def: OK
    build/flow/nts_eco/final.def: OK
    build/flow/nts_eco2/final.def: OK
    build/flow/nts_lane_1100/final.def: OK
    build/flow/nts_1100/final.def: OK

and of the repaired ECO 3 pair::

    eco3: build/flow/nts_eco3/final.def is build/flow/nts_eco3/final.def of the repair (sha256 4fa28215...a9e1)
    eco3: build/flow/nts_1100_eco3/final.def is build/flow/nts_1100_eco3/final.def of the repair (sha256 7437d658...9a22)

The ECO 3 stage rerouted the same seven nets on ``nts_eco3`` and two on
``nts_1100_eco3`` as the repair's record gives, and its change check found no
cell changed. ``make eco3-drc-windows`` passed on both grades (21 and 32
windows, 0 new markers).

Proofs of revision B, each EQUIVALENT on exit 0: revision B's RTL against
ECO 3's with the 40 macro clock pins cut (36.5 s), the top with the lanes at
their pins (0.8 s), one lane with its five pins cut (6.6 s), the routed lane
against revision B's lane RTL (65.7 s) and the routed top against revision
B's top RTL (49.0 s). Their failing cases ended NOT-EQUIVALENT on exit 1:
the lane with its macro clock pins compared (failing at its five macro
clock pins, the other points left undecided as the tool stopped), the
top with one result bit changed, the lane with one fill valid changed, and
the routed lane and top against the same patches. The SRAM gate check failed
on both its bad inputs and on the routed netlist with one write term
dropped, and passed on the routed netlists.

The proofs of the ECO 3 pair, rerun on the repaired layouts in this run,
passed with their map checks and failing cases, as did those of the ECO
revision, ECO 2 and the grade.


3. Final DEFs
=============

``eco/release_1.5.sha256`` holds the sha256 of the ten final DEFs of this
run. The two levels of revision B equal those of the recorded runs in the
working build (lane-b-4 and revb-top-2), so the figures of the revision B
records hold for the release layouts.
