===================================
Revision B: the top, nts_b
===================================

``nts_b`` is the block of revision B: ECO 3's function written into the RTL
(``rtl_b/`` in place of the files of ``rtl/`` that it replaces), on eight
copies of the routed ``nts_lane_b``, whose SRAM clocks are gated by their
accesses (specification, section 17). Its top module keeps the name ``nts``.
This record covers the top's runs from synthesis to the whole sign-off runs
and compares the result with ``nts_eco3``, the released revision whose
function it carries. The lane's own runs are in the lane's record (revision
B's lane). Every figure that involves the SRAMs rests on their typical-only
views and is an estimate.


1. Runs
=======

The two runs of the top are given below, with their rows in ``runs.csv``.
Both were made from the settings and scripts of commit ``f6356c1`` with
``THREADS=4``.

.. list-table:: Runs of the top
   :header-rows: 1

   * - Run
     - Lane views
     - Stage
     - Setup, hold (ps)
     - Overflow, markers
   * - revb-top-1
     - released ``nts_lane``
     - ``detail_place``
     - +73.9, +48.2
     - 0, not routed
   * - revb-top-2
     - ``nts_lane_b``
     - ``final``
     - +20.5, +10.5 (sign-off)
     - 0, 0

revb-top-1 was a trial of the floorplan, the spare clusters and placement on
the released lane's views (``make flow-block-b-placed REVB_LANE=nts_lane``),
whose ports, outline and pins equal those of ``nts_lane_b``. revb-top-2 is
the layout that was signed off. It reached GDS at the first attempt, and no
setting was changed between the two runs.


2. Floorplan and pins
=====================

The top keeps the 1000 MHz block's floorplan: the outline of 574.56 by
241.92 um (138,998 um2 against the specification's 139,500), the two rows of
four lanes, the 42 um spine, the macro places and orientations, and the
supply grid, whose feed points equal those of ``signoff/nts_b.toml``
(``flow/bump_sources.py --check``). The result pins stand on the east edge at
the end of the spine, on M4 over 36 um, placed by the floorplan as in
``nts_1100`` (``flow/settings/nts_b.toml``, ``[pins]``). The other pins are
those of the base block. The floorplan check passes on the final layout with
a utilization of 77.6%.


3. Spare cells
==============

The clusters follow the scheme of release 1.1: 42 clusters on a grid of at
most 40 um over the spine and the rows above the north lanes, each holding
the 16-cell mix. ECO 2 and ECO 3 drew 41 of their 53 claimed cells from
clusters 00, 01, 14 and 15, at the west end of the spine, and the west end
had few spare gates left after ECO 3. Revision B therefore gives every
cluster within 45 um of the mean place of the queue and the register block
(``u_query_in`` and ``u_regs``) two more ``SDFHx1``, one more ``AOI22x1``
and one more ``OAI22x1`` (``[spares.near]``). The mean place came out at
(31.0, 117.0) um, and clusters 0, 1, 14 and 15 took the near mix::

    spare_cells: 42 clusters of 16 cells in 2 bands of rows, 688 cells, largest shift from a site 1.331 um
    spare_cells: clusters 0 1 14 15 of 20 cells, within 45.0 um of the mean place of u_query_in.* u_regs.* at 30.994 117.008 um

The spare scripts (``flow/spares.tcl``, ``flow/spare_cells.py``) and the
floorplan check (``flow/check_floorplan.py``) take the near mix only where a
level's settings name it. A clean rebuild of ``nts_lane``, ``nts``,
``nts_lane_1100`` and ``nts_1100`` in a separate build folder with the
changed scripts gave the four final DEFs of ``eco/release_1.4.sha256``. The
floorplan check accepts a cluster with the mix or with the near mix, and fails
where no cluster holds the near mix (``make flow-block-b-check-selftest``).
The final layout reads::

    spares: 42 clusters, 688 cells (AOI22x1 46, BUFx2 42, BUFx4 42, INVx1 42, INVx2 42, NAND2x1 84, NOR2x1 84, OAI22x1 46, SDFHx1 92, TIELOx1 84, XNOR2x1 42, XOR2x1 42), farthest logic cell 20.7 um from a cluster (_14658_)
    spares: clusters 00 01 14 15 hold the near mix

The 92 spare flops hang on ``clk`` ahead of the tree, as before, and stay out
of the scan chains.


4. Clock tree and closure
=========================

The top's clock step is the block's (``flow/cts_nts.tcl``): a trunk from the
north pin, an H-tree to the four columns of lane clock pins, and leaf roots
for the top's registers and gates, delayed to the lanes' registers. The
lanes' own insertion at SS is that of ``nts_lane_b``'s clock view. The tree
met the lanes' registers in seven rounds::

    cts: round 1, target 436.9 ps, lanes' registers at 436.9 ps, clk_0_registers 329.1, clk_0_gates 346.9, clk_1_registers 302.7, clk_1_gates 321.6, axi_clk_registers 117.0, axi_clk_gates 173.6
    cts: round 7, target 436.9 ps, lanes' registers at 437.0 ps, clk_0_registers 445.7, clk_0_gates 446.6, clk_1_registers 440.2, clk_1_gates 448.1, axi_clk_registers 431.6, axi_clk_gates 436.9

Each SRAM clock pin inside the lanes sits behind its own clock gate and a
BUFx12f. The flat session of the own checks traces ``clk`` through the gates,
and ``checks-clock`` now also counts the SRAM clock pins that ``clk``
reaches, which must be all 40 (``--srams 40``): a pin whose gate stopped the
clock would be missing from the sink table rather than late. It fails on a
table with one gated pin unclocked (``tests/cases/clock_sinks_sram_missing.tsv``).
The sinks by part at SS, midway between early and late arrival, are given
below.

.. list-table:: Clock arrivals at SS by part (ps, make checks-b)
   :header-rows: 1

   * - Part
     - Sinks
     - ``nts_eco3``
     - ``nts_b``
   * - Top registers on ``clk``
     - 2,401 and 2,413
     - 384.5 to 438.6
     - 386.9 to 439.1
   * - Lane registers
     - 28,384
     - 412.4 to 446.3
     - 403.9 to 450.2
   * - Lane SRAMs
     - 40
     - 419.3 to 433.8
     - 407.0 to 429.6
   * - Top registers on ``axi_clk``
     - 57
     - 424.0 to 429.0
     - 424.1 to 429.0
   * - Lane clock pins
     - 8
     - about 216 to 220
     - 213.5 to 221.4

The 40 SRAM clock gates' enables were timed flat on the same layouts by
``make checks-enables CHECKS_REVISION=b`` (added after the release commit,
with the table in ``build/checks-b/timing/func_SS_gates.tsv`` and
``func_FF_gates.tsv``): setup at SS and hold at FF of each gate's ``ENA``,
beside its macro's ``ce_in``. All eight lanes gave the same figures to
0.1 ps, those of ``u_lane_0`` below. The lane's own report, a session on the
lane alone, gives 6.9 to 10.1 ps less setup slack on ``ENA``
(``runs/revision_b_lane.rst``, section 2); the cause of that difference was
not traced.

.. list-table:: SRAM gate enables, flat, each of the eight lanes (ps)
   :header-rows: 1

   * - SRAM
     - ENA setup SS
     - ENA hold FF
     - ce_in setup SS
     - ce_in hold FF
   * - ``g_latent[0]``
     - +314.8
     - +148.3
     - +420.4
     - +36.4
   * - ``g_latent[1]``
     - +308.0
     - +155.2
     - +413.6
     - +42.7
   * - ``g_latent[2]``
     - +324.1
     - +145.0
     - +428.2
     - +33.8
   * - ``g_latent[3]``
     - +323.8
     - +156.0
     - +415.4
     - +46.0
   * - ``u_weight``
     - +213.8
     - +163.7
     - +315.6
     - +53.6

Timing closed without a repair of its own beyond the flow's. The flow's final
report gave setup +15.8 ps at SS, hold +23.2 ps at SS and +10.7 ps at FF,
with no router marker and no antenna. The worst setup path at sign-off is the
query input ``query_data[60]`` into ``u_query_in.port_data[60]``, as in
every 1000 MHz revision, where the port's 650 ps outside the block leaves
350 ps. The worst hold path at FF runs between two entries of the query
queue inside ``u_query_in``.


5. Comparison with nts_eco3
===========================

The figures below come from the whole sign-off runs with ``--record`` and
from ``make checks-eco3`` and ``make checks-b`` on them. For ``nts_eco3`` that
is its latest recorded run, on the layout with ECO 3's M4 repair (commit
``ef76f5d``), whose slack and power equal those of run eco3-signoff-1 and
whose wire is 1 um shorter. For ``nts_b`` it is run revb-top-2. Power is at
TT on the bench's workload.

.. list-table:: nts_eco3 against nts_b
   :header-rows: 1

   * - Figure
     - ``nts_eco3``
     - ``nts_b``
   * - Setup at SS, TT, FF (ps)
     - +13.8, +121.6, +176.3
     - +20.5, +127.9, +184.5
   * - Hold at SS, TT, FF (ps)
     - +28.0, +15.2, +7.0
     - +25.2, +19.1, +10.5
   * - Worst setup path
     - ``query_data[58]`` to ``u_query_in.port_data[58]``
     - ``query_data[60]`` to ``u_query_in.port_data[60]``
   * - Worst hold path (FF)
     - ``scan_in[20]`` to ``u_regs.s_axi_rdata[3]``
     - ``u_query_in.gen_entry[1].stored[14]`` to ``gen_entry[2].stored[32]``
   * - Flat setup at SS, hold at FF (ps)
     - +10.1, +7.0
     - +13.4, +4.7
   * - ``clk`` insertion and skew across the hierarchy (ps)
     - 477.9, 61.8
     - 486.4, 63.3
   * - ``axi_clk`` mean against ``clk`` (ps)
     - +0.4
     - +4.5
   * - Top clock latency, skew, port skew (ps, sign-off)
     - 426.8, 54.1, 17.4
     - 426.8, 52.3, 22.7
   * - Placed top cells, cell area
     - 23,302, 3,018.5 um2
     - 24,249, 3,078.3 um2
   * - Logic cells, registers of the netlist
     - 9,531, 2,378 (4 of them spare flops)
     - 9,516, 2,378
   * - Cells by kind: logic, buffers, inverters, flops
     - 6,011, 12,886, 948, 2,374
     - 6,033, 13,675, 1,068, 2,378
   * - Cells by kind: clock buffers, clock gates, spares
     - 360, 50, 672
     - 356, 50, 688
   * - Die area
     - 138,998 um2
     - 138,998 um2
   * - Wire length, vias
     - 362,180 um, 236,455
     - 362,410 um, 243,266
   * - Static IR drop of the top, VDD / VSS
     - 1.40 / 1.71%
     - 1.01 / 1.23%
   * - IR drop, lane and top added, VDD / VSS
     - 1.53 / 1.83%
     - 1.10 / 1.34%
   * - Power of the block
     - 293.40 mW
     - 212.41 mW
   * - Lanes (eight copies)
     - 288.98 mW
     - 207.94 mW
   * - Top: internal, switching, leakage
     - 2.489, 1.919, 0.014 mW
     - 2.500, 1.962, 0.016 mW
   * - Top: clock, sequential, combinational
     - 1.246, 0.950, 2.227 mW
     - 1.214, 0.961, 2.302 mW

The block draws 212.41 mW against the specification's goal of 234.7 mW,
within the plan's estimate of 211 to 218 mW. Almost all of the 81 mW saved
is in the lanes (25.99 mW each against 36.12 mW), whose SRAM clock pins are
now clocked only in the cycles in which each macro is read or written. The
top draws 4.48 mW against 4.42 mW. The cells by kind were counted from the
final DEFs by master and name. The 789 more buffers are repair buffers of
the fresh placement, and the IR drop fell with the lanes' power.


6. Sign-off
===========

The whole run with ``--record`` ended::

    PASS  power        4 of 4 items passed, 519 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  drc          3 of 3 items passed, 1678 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 299 s
    figures: ... power_mw=212.41 period_ns=1 setup_slack_ns=0.020548 hold_slack_ns=0.010455 ...
    SIGNOFF PASS nts_b: 30 passed; not applicable: frozen, antenna, rebuilt, record

It renewed ``runs/signoff.csv`` with the rows of ``nts_b``. A whole run with
``--release`` on the same layout followed, and every figure stayed within 2%
of the recorded ones::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nts_b: 31 passed; not applicable: frozen, antenna, rebuilt

The IR items
read 1.0089% on VDD at ``u_lane_3`` and 1.2291% on VSS at ``u_lane_0``,
against the top's share of 2%. The project's own checks on the same runs
(``make checks-b``) read::

    timing         PASS  worst setup slack 13.4 ps (func SS), worst hold slack 4.7 ps (func FF)
    clock          PASS  clk insertion 486.4 ps, skew 63.3 ps; axi_clk insertion 461.8 ps, skew 5.0 ps, offset +4.5 ps
    floorplan      PASS  lane start utilization 54.1%, lane aspect 1.473, block aspect 2.375, channel width 10.368 um
    slvt           PASS  lane 0.0%, top 0.0%, block 0.0%, at most 25%
    ir             PASS  VDD 1.103%, VSS 1.341%, lane and top added, at most 3% per rail, lane at most 1.0%, top at most 2.0%
    scan           PASS  21 chains, 30506 flops, each shifted through its exact length
    ports          PASS  66 query, 149 fill, 74 result and 107 s_axi ports at their budgets (...)
    xcheck         PASS  four states, no control output unknown after both resets
    xnetlist       PASS  four states from unknown, no control output unknown after both resets
    checks: 9 of 9 passed, revision b, inputs final

The floorplan check also ran the lane's SRAM clock gate rules inside the
lane's final DEF: each of the five SRAM clock pins is driven through its own
gate, 4.4 to 5.0 um from its pin. ``make checks-selftest-b`` saw every check
of revision B fail on its bad input.


7. Failed or not checked
========================

* The first ``make flow-block-b`` ran the lane's stages again in the lane's
  own build folder, because the top's GDS merge names the lane's final
  stamp. Its final DEF came out equal to the one that the lane's sign-off
  run had copied. The top's runs since then hold the lane's stamps with
  ``make -o``; ``make signoff`` builds the lane first.
* The worst flat hold at FF is 4.7 ps (``u_regs.gen_counter[2].count[13]``
  to ``scan_out[19]``), 2.3 ps less than ``nts_eco3``'s. The sign-off
  command, which times the lanes by their views, reads +10.5 ps.
* The near spare clusters have not been claimed by any change, so the gain at
  the west end of the spine is a count of cells, not a tried ECO.
* The port budgets at ``query_credit`` have no margin beyond the budget
  itself (0.0 ps), as in every 1000 MHz revision, since the check reads the
  constraints and not the slack.
* No gate-level simulation with timing, no power with glitches and no
  dynamic IR drop were run.
