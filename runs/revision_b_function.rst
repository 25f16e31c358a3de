=========================
Function of revision B
=========================

Revision B (``nts_b`` on eight ``nts_lane_b``) holds ECO 3's function at
every port and register, with ECO 2's and ECO 3's changes written into the
sources of ``rtl_b/``, and gates the clock of each of a lane's five SRAM
macros by its chip enable. The locked bench runs on it at ECO 3's behaviour
(defines ``NTS_ECO2`` and ``NTS_ECO3``) and was not changed. The runs named
below are rows of ``runs.csv``. Their RTL, bench and SRAM models are those of
commit ``1296d74``, which no later commit of this record changed.


1. Bench
========

Every bench item passed in the sign-off command's function runs of the block
(revb-function-1 in the project's tree, revb-ci-1 in a clean clone of commit
``6f9abf5``). The figures of both runs are given below.

.. list-table:: Bench on revision B
   :header-rows: 1

   * - Item
     - revb-function-1
     - revb-ci-1
   * - Lock
     - 3 of 3
     - not judged (no locked copy beside the clone)
   * - Design description
     - 14 of 14
     - 14 of 14
   * - Bench items (12 runs, clocks, reset, dut)
     - 16 of 16
     - 16 of 16
   * - MAC columns, cycles per texel, latency
     - 16, 5, 57 cycles
     - 16, 5, 57 cycles
   * - Simulation time of the 12 runs (40 s allowed)
     - 3.2 s
     - 2.4 s

The lane's own configuration passed its lock (3 of 3, revb-lane-function-1)
and design description (14 of 14, revb-lane-function-1 and revb-ci-1).


2. Coverage and mutants
=======================

Coverage and mutants stay at the level of ECO 3, well above the command's
bars. The figures of both runs are equal and are given below.

.. list-table:: Coverage and mutants of nts_b (revb-function-1, revb-ci-1)
   :header-rows: 1

   * - Figure
     - Bar
     - Result
   * - Lines
     - 90%
     - 100% (504 of 504)
   * - Branches
     - 90%
     - 98.9% (185 of 187)
   * - Mutants, all modules
     - 85%
     - 29 of 30 (96.7%), 1 set aside
   * - Mutants, control logic
     - 70%
     - 20 of 20

The two branches not reached are the ones left open at ECO 3: the then arm at
``rtl/nts_lane_requant.sv:122`` and the else arm at ``rtl_b/nts_regs.sv:196``.
The survivor is mutant 17, bit 4 of ``count`` stuck at 1 in ``count >=
LAYER2_START`` at ``rtl/nts_lane_mlp.sv:186``. The same mutant was proved
equal to the released lane at its ports (Mutant survivors of the block and
the lane, section 3). The MLP is unchanged in revision B, and the proof was
repeated on revision B's lane after the release commit: ``make
mutant-proofs-b`` synthesized the mutant from ``rtl/`` with the files of
``rtl_b/`` in their place, and the equivalence tool proved both revision B's
lane RTL and the mutant's RTL equal to the mutant's netlist from reset, each
with exit 0, in 20 s; ``make mutant-proofs-b-selftest`` ends NOT-EQUIVALENT
on lane mutant 100, as it must. The bars allow the survivor, so it is not
listed as open. Eleven drawn mutants were set aside by the command's rule for
RAM pins and redrawn. One mutant (8, the write term of a weight SRAM's chip
enable stuck at 0) changes a gate's enable together with the macro's chip
enable, and was caught. No mutant changes a gate's enable alone, which the
deliberate bugs of section 3 cover.


3. Deliberate bugs
==================

Nine patches of ``rtl_b/`` (``tests/cases/revb_fault_*.patch``) are faults of
``nts_b`` with ``fails = "bench"``. The first two give a gate an enable of
its own, because the gate's enable is the macro's chip enable, which keeps
its full term. The other seven are ECO 3's four and ECO 2's three deliberate
bugs, written against revision B's sources. The bench caught each of them
(revb-faults-1, 9 of 9, at commit ``4f8136d``), as listed below.

.. list-table:: Deliberate bugs and the first failing check
   :header-rows: 1

   * - Patch
     - Change
     - Caught by
   * - ``latent_gate_write``
     - Latent bank gates open for reads alone
     - ``workload``: result ``000000000000000000``, expected
       ``00d60054a4cc925045``
   * - ``weight_gate_late``
     - Weight SRAM gate takes the chip enable of the cycle before
     - ``workload``: result ``00d53e5595d01351d0``, expected
       ``00d60054a4cc925045``
   * - ``peak_from_register``
     - Peak read from the register of earlier cycles
     - ``core_reset``: a queue peak of 0 below the occupancy 1
   * - ``peak_reset``
     - Peak register without its reset term
     - ``core_reset``: occupancy 0 and queue peak 8 after a core reset
   * - ``peak_compare``
     - Peak compare off by one
     - ``core_reset``: a queue peak of 0 below the occupancy 1
   * - ``read_bits``
     - ``STATUS`` bits 9 and 10 swapped
     - ``core_reset``: a queue peak of 1 below the occupancy 2
   * - ``zero_mask``
     - No empty lane mask term
     - ``fills``: ``ERROR`` reads 0, expected 4
   * - ``mask_valid``
     - Empty lane mask term without the beat's valid
     - ``workload``: ``ERROR`` reads 4, expected 0
   * - ``stall_enable``
     - ``queue_stall`` without the dispatch enable
     - ``enable``: ``STALL_COUNT`` rose by 28 over 28 cycles

The two gate faults are also faults of ``nts_lane_b``, where the same bench
caught both (revb-lane-faults-1, 2 of 2). No fault was missed, so none is
listed as open.


4. SRAM content checks
======================

The bench's checks of every SRAM word against its images read the models by
hierarchical reference, which the sign-off command refuses in a bench, so
they run in the simulator's own builds. ``make sim-eco3-sram`` (ECO 3's
patched RTL) and ``make sim-b-sram`` (revision B) each passed all 12 runs
with the checks built in (revb-ci-1). The self-test ``make
sim-b-sram-selftest`` builds revision B with the latent gate fault and
requires the ``fills`` run to fail on the SRAM contents. It did (revb-ci-1)::

    [cycle 2761] fills: image in two halves, then beats with an empty lane mask: 8192 SRAM words differ, lane 0 latent bank 0 word 0 holds 0, expected 75777775


5. Four-state check
===================

The x-check bench (both resets from an unknown state, no control output
unknown after them) passed on revision B's RTL (``make xcheck-b``, revb-ci-1)
and runs with ``make xcheck``. Its self-test, ``make xcheck-b-selftest``,
leaves the core reset out and must find a control output unknown. It found
``query_credit`` unknown at cycle 6 (revb-xcheck-1, commit ``c50ded5``).


6. Continuous integration
=========================

``make test`` on a clean clone of commit ``6f9abf5``, with an empty ``HOME``,
``THREADS=4`` and ``SIM_THREADS=3``, passed in 1950 s (revb-ci-1). Other jobs
kept the machine's load average between 25 and 35 during the run, so its
times are high. The additions of revision B took the times below, read from
the run's report and stamp times.

.. list-table:: CI time added by revision B (revb-ci-1)
   :header-rows: 1

   * - Target
     - Part
     - Time
   * - ``function``
     - ``nts_b``: lock, design, bench, coverage, mutants
     - 6.5 min
   * - ``function``
     - ``nts_lane_b``: lock, design
     - 0.1 min
   * - ``early``
     - ``nts_lane_b`` synthesis to views, ``nts_b`` synthesis
     - 1.4 min
   * - ``early``
     - Early runs of ``nts_lane_b`` (stitched DEF) and ``nts_b`` (netlist)
     - 1.0 min
   * - ``xcheck``
     - Revision B
     - under 0.1 min
   * - ``sim-eco3-sram``
     - Build and 12 runs
     - 2.1 min
   * - ``sim-b-sram``
     - Build and 12 runs
     - 2.2 min
   * - ``sim-b-sram-selftest``
     - Build and one run
     - 2.5 min
   * - Total
     -
     - 15.8 min

``xcheck-b-selftest`` joined ``test`` after that run and takes about a
second. A second clean clone, of commit ``06a5b20`` with the layout, proofs
and sign-off targets of both revision B levels, passed ``make test`` in
2451 s with the same settings, including the x-check self-test (revb-ci-2).

The early runs passed every item they judge, in revb-lane-early-1 and
revb-early-1 and again in revb-ci-1. The figures are given below.

.. list-table:: Early runs of revision B
   :header-rows: 1

   * - Level, input
     - Placement
     - Constrained
     - SDC
     - Exceptions
     - Timed endpoints
   * - ``nts_lane_b``, stitched DEF
     - 2 of 2 (19,212 cells on taps)
     - 19 of 19
     - 20 of 20
     - 3 of 3
     - 14,886
   * - ``nts_b``, synthesized netlist
     - not applicable
     - 19 of 19
     - 21 of 21
     - 3 of 3
     - 8,072


7. Runs
=======

The runs of this record are listed below.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - What ran
   * - revb-function-1
     - ``1296d74`` (its inputs)
     - ``nts_b``: lock, design, bench, coverage, mutants
   * - revb-lane-faults-1
     - ``4f8136d``
     - ``nts_lane_b``: faults
   * - revb-faults-1
     - ``4f8136d``
     - ``nts_b``: faults
   * - revb-lane-function-1
     - ``74d2f48``
     - ``nts_lane_b``: lock, design
   * - revb-lane-early-1, revb-early-1
     - ``384bcde``
     - Early runs on copies of the stitched lane DEF and the synthesized top
       netlist from the project tree's layout build (sha256 ``d4cbfaae`` and
       ``c9b4f7c3``)
   * - revb-ci-1
     - ``6f9abf5``
     - ``make test`` on a clean clone
   * - revb-xcheck-1
     - ``c50ded5``
     - ``make xcheck-b xcheck-b-selftest``
   * - revb-ci-2
     - ``06a5b20``
     - ``make test`` on a clean clone


8. Not run
==========

* Gate-level runs of the bench on revision B's netlists, and the whole
  sign-off of ``nts_b``. These belong to the level's sign-off run.
* The faults check in CI. It runs the bench once for each of the nine
  patches (about 5 minutes) and stays in the whole sign-off run.
* The lock in the clean clone, which has no locked copy beside it. It passed
  in revb-function-1 and revb-lane-function-1.
* The four-state runs of the whole bench in the simulator on revision B.
* A failing case of the SRAM content checks at ECO 3's behaviour. The
  self-test shows them failing on revision B only, from the same bench
  build rules.
