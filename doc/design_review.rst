===========================
Ashburton-NTS design review
===========================

1. Scope and method
===================

The requirements and the plan were reviewed before design work began. The
review worked concrete cases through the plan step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards in normal operation,
at its limits, in error cases and across resets. Budgets were recomputed, and
only faults that could be shown with a failing case were recorded. The plan
was then fixed, and the fixes are part of the Ashburton-NTS specification.

A second review of the fixed plan worked the same way and found cases S1 to
S4. Their fixes are in the specification and in the Ashburton-NTS interface
definition.

The plan of revision ECO 2 was read the same way against the RTL and the
sign-off command's notes. It found the two changes of behaviour right and
five faults elsewhere, cases E1 to E5, whose fixes are in the plan, the
specification (section 11.1) and the flow.

The plan of the 1100 MHz speed grade was read the same way against the
released flow, the sign-off limits and the 1000 MHz figures. It found five
faults, cases G1 to G5, whose fixes are in the plan, the specification
(section 15) and the grade's own settings.

The plan of revision ECO 3 was read the same way against the RTL, the
released layouts of both grades and the scan chains. It found five faults,
cases Q1 to Q5, whose fixes are in the plan, the specification (section 16)
and the flow.

The plan of revision B was read the same way against the released RTL, flow
and the kit's SRAM views. It found one fault, case B1, whose fix is in the
plan, the specification (section 17.2) and the lane's own clock step, and it
checked the power estimate, the enables' timing at SS, hold at the enables
and the gates' function through fills, stalls, resets and shift without a
failing case.

Coverage is given by the runs of the top-level testbench (``+test=NAME``) and
by the flow and its checks.


2. Findings
===========

The findings are listed below, with the failing case, its severity, the fix
or the reason for none, and the run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 12 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At N = 16 a query needs 40 weight reads plus 3 reads of biases and
       parameters from the same single-port SRAM. A lane then takes 43
       cycles per query, and cycles per texel times N reads 86 against 80
       (83 at N = 8).
     - Misses the throughput target
     - Biases and parameters move to latent words 240 to 254, which the
       gather reads with the features. The weight stride becomes 40 words.
     - Workload run with alternating materials, and the cycles-per-texel
       goal
   * - R2
     - Two latent banks stacked inside the core are 84.0 um tall in a core of
       about 84.24 um. About 185 east-west nets then share about 33 tracks.
     - Blocks sign-off
     - Full-height macro columns only at the west and east edges. Banks 2
       and 3 staggered with a 12 um gap.
     - Global route of the partition without overflow, and the floorplan
       check in CI
   * - R3
     - The read-out was taken when the next pass started, so a single query
       into an idle lane never completed and blocked the collector. Layer 2
       also read hidden neurons 16 to 31 three cycles before they were
       written (N = 16).
     - Breaks function
     - Read-out at each pass's last accumulate. Layer-2 words ordered so
       that words 32 to 35 use only hidden neurons 0 to 15.
     - Runs latency (single query) and random (back-to-back queries) at
       N = 16, and every run again in the bench's 8-column build.
   * - R4
     - Eight initial credits in cycles 0 to 7 delayed the credit of a query
       that left the queue in cycle 2 until cycle 8, beyond the 3-cycle
       bound.
     - Misses the credit target
     - A returned credit takes priority, and initial credits use the free
       cycles.
     - Run core_reset, with a query sent on the first credit, and the
       queue's credit assertion
   * - R5
     - Results arrive in bursts of 8. A 200-result window that starts at the
       end of a burst reads 5.02 cycles per texel and fails a design that
       meets the goal.
     - Fails a check wrongly
     - Window length minus one is a multiple of 8, with no fill inside it.
     - Run workload
   * - R6
     - A small ``axi_clk`` tree runs about 430 ps ahead of the core clock.
       Paths from ``CONTROL`` to the dispatcher miss hold by about 170 ps at
       SS, and core-to-register paths keep about 570 ps of their 1 ns.
     - Costs hold buffers and margin
     - ``axi_clk`` balanced to the core insertion delay within 100 ps.
     - Clock-tree and flat timing scripts, which report both clocks
   * - R7
     - A clear of ``ERROR`` lost a flag set in the same core cycle.
     - Minor
     - A flag set in the cycle of its clear stays set (refined by S4).
     - Run errors
   * - R8
     - Two added stages on the fill path would let a query sent right after
       a tile's last fill beat read old latents. A stall that froze the
       pipeline would also lose the word read before a weight write.
     - Minor
     - A query sampled in or after the cycle of a fill beat reads it, and the
       fill path stays shorter than the query path. A stall is a bubble at
       the SRAM pins only.
     - Run fills, with a query in the cycle of a tile's last beat and a weight
       fill during the MLP
   * - R9
     - After scan shift only a core reset was required. The register chain
       can leave ``s_axi_bvalid`` high and ``ENABLE`` at 0, and the texture
       unit hangs.
     - Breaks function
     - Both resets follow scan shift.
     - Scan shift simulation and four-state reset simulation, both with
       both resets
   * - R10
     - With a port register and a 3-stage tree, a one-cycle ``rst_n`` let up
       to 3 stale credits reach a sender already out of reset, and the AXI
       valid outputs stayed high 4 ns into ``s_axi_aresetn``.
     - Breaks function
     - ``rst_n`` low for at least 8 cycles, port-facing flops reset from the
       first reset register, AXI flops reset from the port.
     - Runs core_reset and axi_reset: each reset alone in mid-traffic at its
       minimum width, and an access in the first cycle after it
   * - R11
     - A read of ``QUERY_COUNT`` completed during a core reset, so a port
       accepted a transfer while the logic behind it was in reset.
     - Minor
     - AXI ready outputs stay low for registers on ``clk`` while the core
       domain is in reset.
     - Run core_reset, with a read that completes only after the reset
   * - R12
     - A query sampled during a core reset was to set a flag that the same
       reset clears.
     - Minor
     - Such a query is dropped without a flag.
     - Run core_reset, which reads ``ERROR`` afterwards
   * - R13
     - The SRAMs have a typical view only and need a 10% derate. The plan
       gave them 5%.
     - Blocks sign-off
     - 10% on the SRAM instances, early and late: 240 ps late and 196 ps
       early clock to output.
     - Early sign-off run in CI
   * - R14
     - The size check allows 1.5 times the locked cell count, which is twice
       the estimate, so a lane of 40,000 cells would pass.
     - Minor
     - None. The locked value is a ceiling against runaway growth, because
       synthesis settings alone move the count by half. The 25,000-cell
       target is met with the sizing parameter at the first synthesis, and
       the counts are reported against the estimates.
     - The run record of the lane's first synthesis
   * - R15
     - The latent address inside a bank, the channel and byte orders, and
       the register offsets and fields were open.
     - Minor
     - None in the plan. The interface definition defines them.
     - Interface definition. Runs registers and random.
   * - S1
     - The MLP could start before the bias rows and the coarse row arrived.
       Ten latent fill beats to bank 0 in cycles 1 to 10 of a query delay
       them past their use, and the MLP uses the previous query's constants
       and features.
     - Breaks function
     - A valid bit per gathered row. MLP issue holds before input 0, input 8
       and the first use of the second bias row until the row is present.
     - Run fills, with long fill bursts at every offset from a query
   * - S2
     - A sender that leaves reset later than the block loses initial
       credits. With the first of them 5 cycles after release, one that
       leaves it 13 or more cycles later never sends a query.
     - Breaks function at integration
     - Interface rule: the sender clears its count during ``rst_n`` and
       counts from the first cycle after release. The earliest credit cycle
       is stated (interface definition, section 3.3), and the integration
       notes ask for an assertion.
     - Run core_reset, with its credit bound checks
   * - S3
     - A fill beat accepted in the cycle in which ``fill_tready`` falls at
       the start of a core reset was lost in the reset fill pipeline, while
       the SRAMs kept their contents.
     - Breaks function
     - The fill pipeline's valid flops have no reset and load from the
       handshake, so accepted beats drain into the SRAMs during the reset.
       SRAM contents survive a core reset.
     - Run core_reset
   * - S4
     - A clear of ``ERROR`` from the 500 MHz domain lasts two core cycles
       and erases an event in its second cycle.
     - Minor
     - The clear becomes a single-cycle pulse in the core domain, and set
       takes priority.
     - Run errors, with events in each of the two core cycles
   * - E1
     - The sign-off DRC checks a drawn fifth of the windows, so the changed
       wires of a metal-only ECO may never meet the deck.
     - Can miss a spacing fault on a changed mask
     - The windows that the changed nets cross are listed for each run
       (``flow/drc_windows.py``). Two further draws of the command check
       more of them, and the flow's deck runs on the rest as an own check
       that fails on any marker that ECO 2 adds.
     - ECO 2 run record, section 8, and ``make eco2-drc-windows``
   * - E2
     - No checksum of a released final DEF was kept, so a rebuild that
       drifted would pass as a metal-only change of the release.
     - Breaks the release's metal-only claim
     - A manifest holds the sha256 of the three final DEFs of release 1.1,
       and the ECO 2 stage refuses a start DEF with another checksum.
     - ECO 2 run record, section 1, and ``make flow-eco2-selftest``
   * - E3
     - The bench has no free run of the twelve, so new cases have no home.
     - Leaves the change untested
     - The new cases join the errors and enable runs, with the revision
       chosen by a bench define, and each is seen to fail on the released
       RTL.
     - Runs errors and enable, ECO 2 run record, section 6
   * - E4
     - The command's mutants are drawn over the whole RTL and seldom land on
       the patched lines.
     - Leaves the change's terms untested
     - ECO 2's sign-off configuration plants three deliberate bugs, each
       dropping one new term, and the bench must fail on each.
     - ``faults`` in ECO 2's sign-off run
   * - E5
     - A claim table read in CI would fail every landing or stop holding the
       released spare cells.
     - Breaks CI or the spare rules
     - The floorplan check reads the claim table only on ECO 2's final
       layout, and holds every spare cell tied on the other revisions and in
       CI. Its self-test fails on a claimed cell missing from the table.
     - ``make flow-check-selftest``, ``checks-floorplan`` on all three
       revisions
   * - G1
     - Port budgets given as shares of the cycle would give the query inputs
       591 ps outside the block (65% of 909 ps) and 318 ps inside. The
       neighbours are not retimed for the grade and still take 650 ps, which
       leaves 259 ps inside, so a block closed to the share misses by 59 ps.
       The 1000 MHz block's query window of 336 ps would miss by 77 ps.
     - Breaks timing at integration
     - Budgets outside the block are kept in ps (650, 500, 500 and 900 ps),
       leaving 259, 409, 409 and 918 ps inside. The query input window is
       designed from its terms (specification, section 15.3).
     - The locked limits and sign-off run of ``nts_1100`` with
       ``--release``, the port budget check of ``make checks-1100``, and the
       query window figures of the speed grade run record
   * - G2
     - A fix for the grade made in ECO 2's patched copies would change the
       released ECO 2, and ECO 2's build, which copies the touched files
       again and applies its patch, could delete it.
     - Breaks a released revision
     - The grade has its own copies of all of ``rtl/`` under ``build/``, made
       from ``rtl/`` with ECO 2's patch (``make grade-rtl``). A patch of the
       grade's own, if one is ever needed, is applied after ECO 2's to those
       copies only.
     - ECO 2's proofs and sign-off run passing in the release run
       (``make signoff``), and the grade's design descriptions, which name
       only its own copies
   * - G3
     - SLVT and delay cells are barred in files that both grades read.
       Opening them there would let the 1000 MHz levels pick them and move
       their released final DEFs.
     - Breaks a released revision
     - Each level's settings name its threshold voltages, cells not used,
       cell LEFs and cell GDS. The 1000 MHz settings name none and keep the
       defaults.
     - DRC and LVS in the grade's sign-off runs, and the check of the four
       1000 MHz final DEFs against the release 1.2 manifest in
       ``make signoff``
   * - G4
     - The plan counted the SRAMs at their 1000 MHz power of 3 and 6 mW,
       although their power scales with the clock, so the grade's IR drop
       and power would read low.
     - Understates IR drop and power
     - 3.3 mW per ``fakeram7_256x32`` and 6.6 mW per ``fakeram_256x128``,
       held in the lane's locked limits.
     - The IR drop and power figures of the grade's sign-off runs and of
       ``make checks-1100``, given in the speed grade run record
   * - G5
     - The lock allows any row in the list of open items, so an open item of
       the grade could be carried under a row.
     - Minor
     - None. Every level is signed off with ``--release``, under which
       nothing may be open, and the project keeps one list of open items in
       ``signoff/pending``.
     - The release run of all six levels with ``--release``
       (``make signoff``)
   * - Q1
     - A peak compared with the occupancy register lags it by one cycle
       (occupancy 8, peak 7 in a read at the edge after the rise).
     - Wrong register value
     - The field includes the current occupancy: the register holds the
       largest occupancy of the earlier cycles and the field is the larger of
       the register and the occupancy, so both fields change at the same
       edge. The occupancy's next state, which the plan named, reaches the
       count register too late for spare gates (specification, section 16.1).
     - The testbench's read after each new maximum from 1 to 8 at ECO 3's
       behaviour, and the deliberate bug that feeds the peak from the
       register alone, caught in both ECO 3 sign-off runs (``faults``)
   * - Q2
     - The floorplan check fails on any spare flop in a chain and holds the
       chains within one flop, so a claimed flop in a chain could not pass.
     - Blocks the revision
     - The check reads every claim table of the layout: a claimed flop must
       stand in a ``clk`` chain, on ``scan_en`` and on the clock tree, and an
       unclaimed spare never in a chain. One claimed flop joins each of the
       four ``clk`` chains, so they stay within one flop.
     - ``make flow-check-selftest`` (a chained and an unclaimed flop, an
       unchained and an unclocked claimed flop) and ``make flow-eco3-checks``
   * - Q3
     - Both proofs fail as ECO 2's are built: registers pair by name, and the
       successors' SI and the scan outputs change.
     - Blocks the proofs
     - A name map from the claimed flops to ``u_query_in.peak_before``,
       written from the claim table and checked structurally, and a proof
       against the start revision with ``scan_en`` at 0, the scan outputs
       left out, and the changed next states cut.
     - ``make eco3-proofs`` and ``make eco3-proofs-selftest`` (a swapped map
       refused, and its proof NOT-EQUIVALENT at the four expected points)
   * - Q4
     - The new scan links had no hold check before sign-off, and a gated
       neighbour's clock arrives up to 33 ps early at FF in ``nts_1100``.
     - Hold miss in shift
     - Each claimed flop follows a chain flop on the ungated register tree,
       and the stage times the ``shift`` mode and gives a link under 5 ps of
       hold at FF a spare buffer.
     - The stage's shift-mode timing, with the hold at FF of every new link
       on both grades in the ECO 3 run record, and the ``shift`` mode of both
       sign-off runs
   * - Q5
     - Existing bench checks expect the old ``STATUS``: 0, bits 31:9 clear,
       exactly 8 or 3.
     - Bench fails at ECO 3
     - Under the bench define for ECO 3 every ``STATUS`` expectation takes
       bits 12:9 from the peak that the bench works out at the ports.
     - The twelve runs at ECO 3's behaviour in both ECO 3 sign-off runs and
       in CI, and at the released behaviours in the other levels' runs
   * - B1
     - The plan left the gated SRAM clocks to the tree builder. The released
       lane clock step hangs every SRAM clock pin on an ungated tap, so the
       gates drive nothing and the lane stays at about 36.1 mW against
       28.9 mW. Left to the builder, a gate's net of one sink gets no tree,
       and the ICGx1 drives the 25 fF pin itself, about 190 ps late at SS
       with 237 ps of slew at TT: insertion about 665 ps against 595, skew
       about 250 ps against 100, and about 75 ps more hold delay at every
       SRAM input at FF.
     - Misses the clock tree and power targets
     - Revision B's lane has its own clock step. Each gate is taken off the
       net before the tree is built, each SRAM pin keeps its buffer, driven
       from the gate's output, and the gate's clock pin is tapped from the
       ungated net that brings the SRAM pin nearest the registers' mean
       arrival at SS.
     - The floorplan check's gate rules and their two failing layouts, the
       own clock-tree checks of revision B with the SRAM pins counted, and
       the power goal of ``nts_lane_b``
