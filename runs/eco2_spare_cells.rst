==================================
Revision ECO 2 on the spare cells
==================================

1. Release 1.1 rebuilt
======================

No checksum of a released final DEF had been kept, so nothing showed that a
rebuild was the released layout. ``make -j2 signoff THREADS=8`` ran on a
clean checkout of release 1.1 (``ec86729``) on this machine, with an empty
build folder (run release-1.1-rebuild). It took 35 min 41 s, exited 0, and
repeated every verdict and figure of the release record::

    SIGNOFF PASS nts_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nts: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nts_eco: 31 passed; not applicable: antenna, rebuilt, faults
    checks: 8 of 8 passed, revision base, inputs final
    checks: 8 of 8 passed, revision eco, inputs final

The sha256 of the three final DEFs are given below. They are equal, digit for
digit, to those of the clean rebuild of ``ec86729`` made on another machine,
so the flow repeats exactly at a fixed thread count across machines.

.. list-table:: Final DEFs of release 1.1
   :header-rows: 1

   * - Level
     - sha256
   * - ``nts_lane``
     - ``afeac198...b064d7`` (equal)
   * - ``nts``
     - ``fcb14b39...49e5`` (equal)
   * - ``nts_eco``
     - ``b480d8fd...aacc`` (equal)

They stand in full in ``eco/release_1.1.sha256``. The ECO 2 stage checks the
ECO revision's DEF against it before the router starts, and
``make flow-eco2-selftest`` shows it refusing a copy with one byte changed::

    eco2: build/flow/nts_eco2/selftest/altered.def is not the ECO revision of release 1.1 (sha256 ..., manifest b480d8fd...)
    flow: the start check refused the altered DEF as it must

The floorplan check's new claim rule made the ``spares`` stage of both levels
run again in this build, since the stage reads that script. Its outputs were
equal to the release's, so no later stage ran and the final DEFs kept their
checksums.


2. Change and mapping
=====================

The patch ``eco/nts_eco2.patch`` adds the zero-mask term to the fill target
error and the dispatch enable to the next state of ``queue_stall``
(interface definition, section 12). The fixes were mapped by hand onto spare
gates from the ECO revision's netlist (specification, section 11.1). The
fill beat register's scan flops give only QN, so the zero test is a NAND and
NOR tree over the eight inverted mask bits, and an AOI22 joins it to the
existing inverted target check ahead of the 8-buffer chain that carries it
240 um west to ``u_regs``. The stall fix is an inverter and a NOR2 ahead of
the stall register's D, with the inverted ``dispatch_enable`` from that
register's QN.

Before any layout, the equivalence tool proved the ECO revision's netlist,
with the mapping connected to spare cells of clusters 10 and 11, equal to the
patched RTL, and the same netlist failed against the released RTL on exactly
the D pins of ``u_query_in.queue_stall`` and ``u_regs.error_flags[2]``
(``make eco2-mapping``).


3. Layout
=========

``make flow-eco2`` (32 s) claimed for each gate the free spare of its kind
nearest the pins that the fix joins, moved its inputs off the tie nets,
moved the two load pins, and routed only the changed nets, with the wires of
the 23,557 other routed nets held as special copies. The claim table
(``eco/nts_eco2_claims.tsv``) is given below.

.. list-table:: Claimed cells
   :header-rows: 1

   * - Gate
     - Cell
     - Place (um)
     - Longest load (um)
   * - ``fill_pair_0``, ``fill_pair_2``
     - ``spare_20_nand2x1_1``, ``spare_20_nand2x1_0``
     - (265.9, 131.0), (265.6, 131.0)
     - 0.5, 0.5
   * - ``fill_pair_1``, ``fill_pair_3``
     - ``spare_21_nand2x1_0``, ``spare_21_nand2x1_1``
     - (305.1, 131.0), (305.4, 131.0)
     - 38.7, 39.3
   * - ``fill_half_0``, ``fill_half_1``
     - ``spare_20_nor2x1_1``, ``spare_20_nor2x1_0``
     - (266.5, 131.0), (266.2, 131.0)
     - 1.5, 1.8
   * - ``fill_error_n``
     - ``spare_20_aoi22x1_0``
     - (267.9, 131.0)
     - 1.4
   * - ``fill_error``
     - ``spare_20_invx1_0``
     - (266.9, 131.0)
     - 10.5
   * - ``stall_next_n``
     - ``spare_15_invx1_0``
     - (69.7, 131.0)
     - 0.7
   * - ``stall_next``
     - ``spare_15_nor2x1_0``
     - (69.0, 131.0)
     - 8.4

The change report of ``flow/eco2_changes.py`` reads::

    cells_added 0  cells_removed 0  cells_resized 0  cells_moved 0
    nets_connected 27  nets_rerouted 27
    layer M2   nets   27  wire +  67.212 um -  31.302 um
    layer M3   nets   22  wire +  60.087 um -   8.943 um
    layer M4   nets   17  wire + 172.224 um -   0.288 um
    layer M5   nets    4  wire +   9.408 um -   0.000 um
    layer V1   nets   27  vias +   55 -   45
    layer V2   nets   22  vias +   80 -   34
    layer V3   nets   17  vias +   46 -    1
    layer V4   nets    4  vias +   20 -    0

The 27 rerouted nets are the ten new nets, the eight inverted mask bits, the
inverted target check, the old stall next state, the inverted dispatch
enable and the six tie nets of clusters 15, 20 and 21. No other wire moved,
and the router left no marker and no antenna fault. The landing pads of the
V1 vias are M1 shapes, so the masks M1, V1 to V4 and M2 to M5 change. M6 to
M9 and V5 to V8 are unchanged, which the sign-off command's ``frozen`` check
confirms (its first run, which also held M1, failed on 24 new VIA12 pads, so
M1 left the held list). ``doc/images/nts_eco2_claims.png`` shows the
claimed cells and the changed wires.


4. Timing
=========

The worst setup and hold slack of the two changed endpoints and of the whole
block, extracted by the ECO 2 stage before and after the change, are given
below in ps.

.. list-table:: Slack before and after
   :header-rows: 1

   * - Endpoint
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``error_flags[2]``, ECO
     - 198.5
     - 228.2
     - 600.0
     - 73.6
   * - ``error_flags[2]``, ECO 2
     - 55.5
     - 228.2
     - 538.2
     - 73.5
   * - ``queue_stall``, ECO
     - 322.9
     - 243.7
     - 649.6
     - 117.0
   * - ``queue_stall``, ECO 2
     - 270.0
     - 155.3
     - 622.8
     - 67.6

The worst path through the changed nets at SS starts at
``u_fill.beat_user[13]``, whose inverted bit crosses 39 um from cluster 21 to
cluster 20 on a ``NAND2x1`` output (about 114 ps), and ends at
``error_flags[2]`` with +55.5 ps. The estimate at global route was 48 ps too
hopeful (+103.9 ps). The worst hold through the changed nets is +20.2 ps at FF,
through ``_00969_``. The new short path from ``dispatch_enable`` through the
NOR2 takes the stall register's hold at FF from +117.0 to +67.6 ps. No hold,
slew or load fix needed a buffer.

The sign-off command's figures for the ECO revision (release 1.1 rebuild) and
ECO 2 (run eco2-1) are given below.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ECO
     - ECO 2
   * - Setup, func SS / TT / FF
     - +14.2 / +121.7 / +176.8 ps
     - +13.9 / +118.7 / +175.4 ps
   * - Hold, func SS / TT / FF
     - +28.3 / +15.2 / +7.0 ps
     - +27.8 / +15.2 / +7.0 ps
   * - Power at TT, workload
     - 293.395 mW
     - 293.395 mW
   * - Clock power
     - 1.2444 mW
     - 1.2447 mW
   * - Wire length
     - 359,606 um
     - 359,874 um
   * - Vias
     - 235,916
     - 236,037
   * - Nets rerouted against the start
     - 74
     - 27
   * - Cells added, removed, resized, moved
     - 0
     - 0
   * - IR drop, worst rail of the top
     - 1.71%
     - 1.71%

The block's worst setup path is the query input path of the ECO revision, 0.3
ps slower from coupling to the new wires near the fill registers. The flat
checks on ECO 2 (``make checks-eco2``) read::

    timing   PASS  worst setup slack 9.7 ps (func SS), worst hold slack 7.0 ps (func FF)
    clock    PASS  clk insertion 477.9 ps, skew 61.9 ps; axi_clk insertion 462.1 ps, skew 5.0 ps, offset +0.4 ps
    ports    PASS  149 fill and 74 result ports at 500 ps or more on clk, least 500.0 ps (fill_tready)
    checks: 8 of 8 passed, revision eco2, inputs final


5. Proofs
=========

The equivalence tool proved ECO 2's routed netlist equal to the patched RTL
(``make eco2-equivalence``), with the lanes compared at their ports, and equal
to the ECO revision's routed netlist on every register but the two that the
patch changes, whose D pins are cut in both netlists (``make
eco2-registers``). Each proof has a failing case, run by ``make
eco2-proofs-selftest``. Against the released RTL the routed netlist fails on
exactly the two registers, and the register proof fails with either
register's cut left out::

    verdict NOT-EQUIVALENT (exit 1): the designs differ at s_axi_rdata[2] in frame 104; suspect cell spare_15_nor2x1_0
    verdict NOT-EQUIVALENT (exit 1): the designs differ at u_query_in.queue_stall$_DFF_P_:data in frame 1
    verdict NOT-EQUIVALENT (exit 1): the designs differ at u_regs.error_flags[2]$_DFF_P_:data in frame 1

The RTL proofs join the router's two clones of the dispatcher's clock gate
into the gate in a copy of the netlist, after a structural check that each
clone's clock, enable and test enable reach the gate's drivers with the same
parity. That join rests on the check, which refuses a hand-written clone with
another enable, and not on the tool. Scan mode is not compared against the
RTL. The sign-off command's ``equiv`` against a fresh synthesis of the
patched RTL and its ``rtl`` check passed.


6. Testbench
============

The new cases are in the errors and enable runs, with the revision chosen by
the bench define ``NTS_ECO2``. The whole bench passed on the patched RTL at
ECO 2's behaviour and on the released RTL at the released behaviour. The
bench define on the released RTL failed, each run at its first new check::

    fail run/test=errors: errors: after empty lane masks: register 00c reads 00000000, expected 00000004
    fail run/test=enable: enable: queue held with ENABLE clear: STALL_COUNT rose by 28 over 28 cycles
    fail run/test=fills: fills: end of run, ERROR: register 00c reads 00000000, expected 00000004
    fail run/test=registers: registers: 3 queries held: STALL_COUNT rose by 28 over 28 cycles

A run stops at its first failure, so the later new checks were shown with a
copy of the bench whose failure task does not stop the run, on the released
RTL::

    errors: ERROR bit 2 reads 0 after a clear with its event 0 cycles from the clearing edge, empty lane mask
    errors: ERROR bit 2 reads 0 after a clear with its event 1 cycles from the clearing edge, empty lane mask
    enable: every buffer full with ENABLE clear: STALL_COUNT rose by 28 over 28 cycles
    enable: STALL_COUNT rose by 180 over 180 cycles with ENABLE clear for 98 of them, expected 82
    enable: STALL_COUNT rose by 13 for 8 queries held from edge 4566 until ENABLE was set at edge 4579

The case of a beat with both faults behaves the same in every revision, so it
cannot fail on the released RTL. It failed on a hand-made RTL that joins the
two fill terms by XOR, and a stall count that sees ``CONTROL`` one cycle
early failed the held-queue release check. Neither RTL is kept.

Three weaknesses of the new cases remain. A stall count one cycle late at
both the start and the end of a disabled period would cancel out and pass.
No check pins the last cycle in which a query may still leave after
``ENABLE`` is cleared. That a zero-mask beat writes nothing is checked only
through queries on the words that they sample.

The twelve runs took 1.92 s of simulation together in ECO 2's sign-off run
(1.95 s for the ECO revision), against the 40 s allowed. Coverage on the
patched RTL is 100% of lines and 98.9% of branches, and mutants were caught
29 of 30 and 20 of 20. The three deliberate bugs of ECO 2's configuration
were each caught by the bench in the ``faults`` check::

    eco2_fault_zero_mask     caught by run fills: ERROR reads 00000000, expected 00000004
    eco2_fault_mask_valid    caught by run workload: ERROR reads 00000004, expected 00000000
    eco2_fault_stall_enable  caught by run enable: STALL_COUNT rose by 28 over 28 cycles


7. Sign-off run
===============

Run eco2-1 is the whole run of the sign-off command with ``--record`` on
commit ``6713d52``, 15 min 40 s::

    PASS  frozen       15 of 15 items passed
    PASS  faults       3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS nts_eco2: 31 passed; not applicable: antenna, rebuilt, record

The two flags were given in two whole runs, not together: ``--record`` in
this run, which renewed ``runs/signoff.csv``, and ``--release`` in the
release run of ``make signoff``, whose record check then compared its figures
with these.


8. DRC windows
==============

The command's DRC checks 290 of the die's 1,450 windows. ``flow/drc_windows.py``
placed each drawn window on the grid and listed the 19 windows that the 27
changed nets cross. The draws that checked them are given below.

.. list-table:: DRC windows of the changed nets
   :header-rows: 1

   * - Draw
     - Windows of the 19 checked
   * - Release 1.1 rebuild, ECO revision's layout
     - 13
   * - eco2-1, default seed
     - 13
   * - ``--only drc --seed 1``
     - 15
   * - ``--only drc --seed 2``
     - 11
   * - All three draws of ECO 2
     - 18

The window at column 7, line 12 (x 69.3 to 79.3 um, y 116.1 to 125.8 um,
crossed by ``net16868`` and ``stall_next``) was in no draw. ``make
eco2-drc-windows`` ran the flow's KLayout deck on clips of the ECO revision
and ECO 2 around it and found 1,454 markers in each and none that ECO 2 adds.
On the six windows that the first draw had left out it found none either,
and on a drawn window (column 26, line 13) its 1,237 markers matched the
command's one for one. Its self-test adds an M2 square 10 nm below a
changed wire and fails::

    NEW 6,13 M2.S.1 at (68.8300 131.3180 68.9000 131.3280)
    NEW 6,13 M2.S.6 at (68.8795 131.2638 68.9045 131.2883)
    eco2: the DRC window check failed as it must

Every draw passed with no judged marker. Compared with the ECO revision's
run, eco2-1 holds two more markers, both of rule M4.S.5 (parallel run of two
M4 wires on adjacent tracks) at (293.3, 130.5) um, on the wires of the fill
gates. The command counts that rule as one that stock blocks break (2,950
such markers in the ECO revision's drawn windows) and does not judge it. A
probe with an 18 nm M2 bar 10 nm from a changed wire gave no marker at all,
so the deck misses short line-end spacing faults.


9. Not run
==========

* No spare flop was claimed, so the claim of a flop and its join to a scan
  chain are untried.
* The fill fix was not mapped for a shorter crossing between clusters 20 and
  21, since its +55.5 ps at SS left the block's worst path elsewhere.
* No gate-level simulation with timing of the changed paths was run.
