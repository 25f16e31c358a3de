========================================
Revision ECO 3: queue peak on both grades
========================================

1. Release 1.3 rebuilt
======================

The flows of all six released levels ran on a clean checkout of release 1.3
(``dc67428``) on this machine, with an empty build folder, at ``THREADS=8``
(``make -j2 flow-lane flow-block flow-eco flow-eco2 flow-lane-1100
flow-block-1100``, 2 min 31 s). The sha256 of the six final DEFs are equal,
digit for digit, to those of the release 1.3 run on another machine, which
the change request gave. They stand in full in ``eco/release_1.3.sha256``.

.. list-table:: Final DEFs of release 1.3
   :header-rows: 1

   * - Level
     - sha256
   * - ``nts_lane``
     - ``afeac198...b064d7`` (equal)
   * - ``nts``
     - ``fcb14b39...49e5`` (equal)
   * - ``nts_eco``
     - ``b480d8fd...aacc`` (equal)
   * - ``nts_eco2``
     - ``e98505be...7c53`` (equal)
   * - ``nts_lane_1100``
     - ``2d149038...a144`` (equal)
   * - ``nts_1100``
     - ``fa3a961a...3e29`` (equal)

Each ECO 3 stage checks its start DEF against the manifest before the router
starts, and ``make flow-eco3-selftest`` shows both refusing a copy with one
byte changed::

    eco3: build/flow/nts_eco3/selftest/altered.def is not build/flow/nts_eco2/final.def of release 1.3 (sha256 63abe7fa..., manifest e98505be...)
    flow: nts_eco3's start check refused the altered DEF as it must
    eco3: build/flow/nts_1100_eco3/selftest/altered.def is not build/flow/nts_1100/final.def of release 1.3 (sha256 e9dddd4b..., manifest fa3a961a...)
    flow: nts_1100_eco3's start check refused the altered DEF as it must

The floorplan check was changed for the claimed flops, so the ``spares``
stages of the four levels that read it ran again several times during this
work. Their outputs were equal each time, and ``make manifest-check`` found
all six final DEFs equal to the manifest afterwards.


2. The occupancy's next state
=============================

The change was first mapped as the plan had it, with the peak register taking
the occupancy's next state. That state is formed behind the dispatcher's take
and reaches the count register's D pins late. The flow's timing of the start
layouts at SS gave the slacks below.

.. list-table:: Slack of the count register's next state at SS
   :header-rows: 1

   * - Bit
     - 1000 MHz, ECO 2 (ps)
     - 1100 MHz grade (ps)
   * - 0
     - 313.8
     - 317.4
   * - 1
     - 265.1
     - 263.5
   * - 2
     - 173.3
     - 183.7
   * - 3
     - 132.8
     - 161.8

The compare, the selection and the reset term need eight levels of the
clusters' RVT gates after the latest bit. In run eco3-1 those took 557 ps
after bit 1's D (spare gates of 40 to 150 ps each at SS, with fanouts up to
five across three clusters), and the worst path through the changed nets had
-423.6 ps at global route. A Shannon split of the compare on bits 3 and 2
would keep the late bits two levels from the flop, but needs about twice the
clusters' complex gates. The register therefore holds the largest occupancy
of the earlier cycles, and the field adds the current occupancy (section 16.1
of the specification). The field is the same at every read, and its paths
start at registers.


3. Runs to routing
==================

Each run below is one execution of ``flow/eco3.tcl`` on the start DEF, judged
at global route by the stage's own timing of the changed nets, and then
routed. Figures are the worst slack through a changed net at SS (ps).

.. list-table:: ECO 3 stage runs
   :header-rows: 1

   * - Run
     - Level
     - Change from the run before
     - Worst through changed nets
     - Result
   * - eco3-1
     - ``nts_eco3``
     - next-state mapping, greedy claims
     - -423.6 at global route
     - stopped; mapping changed (section 2)
   * - eco3-2
     - ``nts_eco3``
     - register of earlier cycles, greedy claims
     - -499.0 at global route
     - stopped; a read path ran through five clusters, flop outputs carried
       95 um scan links
   * - eco3-3
     - ``nts_eco3``
     - links longer than 30 um on claimed buffers, claims exchanged for
       shorter wire
     - +26.7 routed, block setup -16.3
     - the tap on count bit 2's QN slowed the count's own path to the
       dispatcher (-16.3 ps)
   * - eco3-4
     - ``nts_eco3``
     - each count bit tapped through one claimed buffer
     - +15.8 routed, read data +28.2
     - read paths long through far clusters
   * - eco3-5
     - ``nts_eco3``
     - NAND2 as inverters, the register's next state relaxed in the exchange
     - +14.9 routed, read data +118.3
     - passed
   * - eco3-6
     - both (the grade's run g1100-eco3-3)
     - exchange by the longest wire path, nets over 60 um penalised
     - 1000 MHz +12.2 routed, read data +180.0; 1100 MHz +21.4 routed, read
       data +88.0
     - two count nets and one scan link had lost M6 wire (section 5)
   * - eco3-7
     - both (the grade's run g1100-eco3-4)
     - no tapped net and no link with wire on M6 or above; count bits 0 and
       3 of the 1000 MHz grade read in their scan links' buffers
     - 1000 MHz +21.3, 1100 MHz +24.9, both routed clean
     - kept
   * - g1100-eco3-1
     - ``nts_1100_eco3``
     - the grade's own mapping, exchange for shorter wire
     - -106.6 at global route
     - a read path through clusters 80 um apart
   * - g1100-eco3-2
     - ``nts_1100_eco3``
     - exchange by the longest wire path
     - +20.0, one slew miss (340 ps on an XNOR input 80 um from its flop)
     - led to the length penalty of eco3-6

The kept layouts (run eco3-7) were built again at ``THREADS=8`` in a scratch
folder: the claim tables and both final DEFs were equal to those of the
4-thread runs.


4. Function and mapping
=======================

The gates of each grade are those of section 16.2 of the specification. The
1000 MHz mapping forms the field with AOI22 and OAI22 cells for bits 0 to 2
and an XNOR form for bit 3. The grade's mapping forms every field bit as
``peak_before XOR (greater AND (count XOR peak_before))`` and takes every read
bit through one OAI22, since the grade's read multiplexer ends in an inverter
on all four bits. The claim tables give every cell and its nets.

.. list-table:: Claimed cells by kind
   :header-rows: 1

   * - Kind
     - ``nts_eco3``
     - ``nts_1100_eco3``
   * - ``SDFHx1``
     - 4
     - 4
   * - ``NAND2x1``
     - 6
     - 8
   * - ``NOR2x1``
     - 9
     - 4
   * - ``INVx1``, ``INVx2``
     - 4, 4
     - 4, 3
   * - ``AOI22x1``, ``OAI22x1``
     - 4, 4
     - 3, 4
   * - ``XOR2x1``, ``XNOR2x1``
     - 0, 2
     - 4, 4
   * - ``BUFx2``, ``BUFx4``
     - 2, 4
     - 2, 4
   * - Total
     - 43
     - 44

The free spares of the top after the change, by master, from the stage's
summary (``nts_eco3`` does not count ECO 2's ten claimed cells as free)::

    nts_eco3                                        nts_1100_eco3
    AOI22x1   41 free before, 4 claimed, 37 left    42 free before, 3 claimed, 39 left
    BUFx2     42 free before, 2 claimed, 40 left    42 free before, 2 claimed, 40 left
    BUFx4     42 free before, 4 claimed, 38 left    42 free before, 4 claimed, 38 left
    INVx1     40 free before, 4 claimed, 36 left    42 free before, 4 claimed, 38 left
    INVx2     42 free before, 4 claimed, 38 left    42 free before, 3 claimed, 39 left
    NAND2x1   80 free before, 6 claimed, 74 left    84 free before, 8 claimed, 76 left
    NOR2x1    81 free before, 9 claimed, 72 left    84 free before, 4 claimed, 80 left
    OAI22x1   42 free before, 4 claimed, 38 left    42 free before, 4 claimed, 38 left
    SDFHx1    84 free before, 4 claimed, 80 left    84 free before, 4 claimed, 80 left
    XNOR2x1   42 free before, 2 claimed, 40 left    42 free before, 4 claimed, 38 left
    XOR2x1    42 free before, 0 claimed, 42 left    42 free before, 4 claimed, 38 left

The floorplan check passes on both final layouts with the revision's chain
table and every claim table of the layout (ECO 2's and ECO 3's for
``nts_eco3``): each claimed flop stands in a ``clk`` chain, on ``scan_en`` and
on the clock tree, and every other spare is tied, fixed and of its kind.


.. image:: ../doc/images/nts_eco3_claims.png

.. image:: ../doc/images/nts_1100_eco3_claims.png

The pictures show the west end of the spine, from the register block and the
queue to the farthest scan link, with the claimed cells labelled by function
and the changed nets drawn over the layout: ``nts_eco3`` above and
``nts_1100_eco3`` below.


5. Layers and rerouted nets
===========================

Each stage routes only the changed nets, on M2 to M5, with every other wire
held. In run eco3-6 the router replaced the M6 pieces of two tapped count
nets of the 1000 MHz grade (``_03196_`` and ``_03239_``) and of one scan link
of the grade (``net23032``) with wire below M6, which the frozen layers would
have refused. The stage now refuses a tapped net with wire on M6 or above and
passes over such a link when it chooses the chain flops.

The change alters M1 (the landing pads of the V1 vias), V1, M2, V2, M3, V3, M4,
V4 and M5, on both grades. M6 to M9 and V5 to V8 are unchanged and held
frozen. The change check of the stage reported on both::

    eco2_changes: no cell changed, and only the nets whose connections changed were rerouted

.. list-table:: Rerouted nets and wire
   :header-rows: 1

   * - Figure
     - ``nts_eco2`` to ``nts_eco3``
     - ``nts_1100`` to ``nts_1100_eco3``
   * - Nets rerouted (sign-off figure)
     - 74
     - 78
   * - Wire length (um, sign-off)
     - 359,874 to 362,181
     - 371,891 to 374,125
   * - Cells added, removed, resized, moved
     - 0
     - 0


6. Timing
=========

6.1 Before and after
--------------------

The sign-off figures of the start revisions below come from runs of the
command with ``--only slack,power,parasitics`` on the released layouts
(nts_eco2-slack and nts_1100-slack), and those of ECO 3 from the recorded
runs (section 9). Slack is the worst of the level at each corner, in ps.

.. list-table:: Worst slack by corner, functional mode
   :header-rows: 1

   * - Corner
     - ``nts_eco2``
     - ``nts_eco3``
     - ``nts_1100``
     - ``nts_1100_eco3``
   * - SS setup
     - +13.9
     - +13.8
     - +14.2
     - +10.8
   * - SS hold
     - +27.8
     - +28.0
     - +16.3
     - +13.0
   * - TT setup
     - +118.7
     - +121.5
     - +87.1
     - +84.5
   * - TT hold
     - +15.2
     - +15.2
     - +11.9
     - +9.4
   * - FF setup
     - +175.4
     - +176.4
     - +122.6
     - +122.7
   * - FF hold
     - +7.0
     - +7.0
     - +1.4
     - +1.2

The worst paths of the 1000 MHz grade are the query inputs, unchanged. On
the grade, the worst setup path is still ``fill_tvalid`` to the fill port's
clock gate, 3.4 ps worse than before, and the worst hold at FF is still a
query input, now ``query_data[25]`` at +1.2 ps where ``query_data[54]`` had
+1.4 ps. The change taps neither path and adds no load to the query input
window. The cause of these small shifts was not traced. The new scan link of
chain 19 runs along the spine past the fill port region, which may couple
into the fill path; that was not checked.

6.2 Tapped nets and changed nets
--------------------------------

The stage times every existing net that the change reads or moves a pin off
before the change and after the route, in the functional mode at SS and FF.
A tapped net's slack after the change includes the new paths that start on
it. No tapped net belongs to the query input window. The stage's summaries
are below (setup and hold, ps; "-" where no path runs through the net, such
as the ``scan_en`` nets in the functional mode).

The 1000 MHz grade, before > after::

    net                   SS setup           SS hold          FF setup           FF hold
    _00034_         159.4>95.7         82.1>113.5       559.2>543.5        39.0>66.6
    _00044_         608.4>607.3        71.3>73.6        796.9>796.4        35.7>50.5
    _00374_         378.7>337.7       183.7>368.6       697.7>680.7        75.3>139.9
    _00382_         632.8>515.1       125.6>126.2       799.8>747.4        35.6>35.9
    _03237_         141.6>92.2        162.6>184.8       548.0>535.3        75.4>86.0
    _03238_         159.4>95.7        149.7>157.0       559.2>543.5        68.1>71.3
    _03646_        1404.5>1317.9      150.5>183.0      1697.6>1656.5       69.0>76.8
    _03695_         595.4>463.2        39.1>97.3        773.9>710.0        32.6>61.1
    _03696_         595.4>-            39.1>-           773.9>-            32.6>-
    _03701_         642.6>599.5        59.7>88.5        795.2>776.7        41.5>55.4
    _03707_         639.1>527.0        73.6>148.2       791.6>745.5        48.4>83.6
    _03709_         593.8>521.2        70.4>97.7        773.8>739.4        48.2>60.3
    _03710_         593.8>-            70.4>-           773.8>-            48.2>-
    net14244        201.2>124.0       304.8>387.7       585.8>552.0       144.1>173.5
    net15187            ->-               ->-               ->-               ->-
    net15209        261.1>166.9        82.1>113.5       622.9>575.1        39.0>66.6
    net18670        692.7>676.4       101.3>195.9       830.4>833.8        39.0>84.0
    net18763        703.1>72.2         94.3>127.6       835.1>532.6        35.3>50.1
    net18818        694.0>243.7       105.8>128.9       833.2>610.2        39.4>50.8
    net23325        378.7>337.7       183.7>368.6       697.7>680.7        75.3>139.9
    net23326        632.8>515.1       231.1>344.9       799.8>747.4       108.7>165.6
    net26499        702.3>738.4        99.6>169.5       838.0>861.7        35.7>70.3
    net7404             ->-               ->-               ->-               ->-
    net7410             ->-               ->-               ->-               ->-

The 1100 MHz grade, before > after::

    net                   SS setup           SS hold          FF setup           FF hold
    _00034_          98.4>73.2         61.0>82.2        486.0>475.6        36.2>45.3
    _00037_         464.4>463.5        87.8>89.9        666.9>666.3        50.4>51.3
    _00042_         542.3>542.0        65.3>69.2        719.0>716.1        39.0>41.2
    _00362_         217.9>215.8       104.0>215.7       556.9>556.5        50.9>124.2
    _00382_         348.6>348.1        98.5>173.2       627.4>627.3        37.8>82.7
    _03614_        1211.5>1090.0      122.8>212.9      1505.2>1449.1       57.8>86.4
    _03648_         516.9>451.9        73.9>92.7        694.6>664.5        41.5>49.7
    _03649_         516.9>-            73.9>-           694.6>-            41.5>-
    _03651_         598.9>477.8        34.9>92.8        731.7>674.9        21.1>46.9
    _03652_         598.9>-            34.9>-           731.7>-            21.1>-
    _03654_         561.7>319.7        47.0>182.4       714.3>598.7        27.5>86.1
    _03655_         561.7>-            47.0>-           714.3>-            27.5>-
    _03657_         511.7>359.4        60.1>134.0       691.9>618.2        34.5>69.2
    _03658_         511.7>-            60.1>-           691.9>-            34.5>-
    net16123        217.9>215.8       104.0>215.7       556.9>556.5        50.9>124.2
    net16139        348.6>348.1        98.5>173.2       627.4>627.3        37.8>82.7
    net17337        256.2>233.0       327.1>344.9       535.5>522.3       173.6>180.4
    net22009        547.8>136.4        73.0>103.4       716.2>516.4        42.2>55.7
    net22011        547.7>87.5         62.4>115.9       716.1>488.7        36.9>57.0
    net22012        519.6>194.4       109.6>162.0       693.6>543.0        55.6>77.5
    net28114        570.6>616.0       137.7>197.0       725.3>754.6        56.5>83.3
    net28408        559.3>612.2       148.0>199.1       722.3>753.9        57.3>84.4
    net8257             ->-               ->-               ->-               ->-
    net8258             ->-               ->-               ->-               ->-
    net8273             ->-               ->-               ->-               ->-
    net8274             ->-               ->-               ->-               ->-

Paths through the changed nets at the final layout: the worst is +21.3 ps on
``nts_eco3`` and +24.9 ps on ``nts_1100_eco3`` (hold at FF, on new scan
links), with no slew, capacitance or fanout limit broken. The read data
registers 9 to 12 keep at least +180.0 ps (1000 MHz) and +88.0 ps (1100 MHz)
of setup at SS, and the peak flops at least +185.6 and +122.6 ps.

6.3 Scan links
--------------

Each claimed flop joined a ``clk`` chain after an ungated chain flop. The
stage timed the new links in the ``shift`` mode; none had under 5 ps of hold
at FF, so no link took a delay buffer. The hold at FF of every new link on
the final layouts, from the stage's shift-mode timing, is given below.

.. list-table:: New scan links, hold at FF in the shift mode
   :header-rows: 1

   * - Grade
     - Chain
     - Link
     - Hold at FF (ps)
   * - 1000 MHz
     - 19
     - ``u_regs.error_flags[2]`` to ``spare_14_sdfhx1_1``
     - +70.3
   * - 1000 MHz
     - 19
     - ``spare_14_sdfhx1_1`` to ``u_regs.gen_counter[1].count[12]``
     - +25.1
   * - 1000 MHz
     - 18
     - ``u_query_in.count[1]`` to ``spare_14_sdfhx1_0``
     - +84.0
   * - 1000 MHz
     - 18
     - ``spare_14_sdfhx1_0`` to ``u_regs.gen_counter[0].count[31]``
     - +21.3
   * - 1000 MHz
     - 16
     - ``u_reset.lane_reset_n[4]`` to ``spare_00_sdfhx1_1``
     - +165.6
   * - 1000 MHz
     - 16
     - ``spare_00_sdfhx1_1`` to ``u_reset.lane_reset_n[5]``
     - +133.7
   * - 1000 MHz
     - 17
     - ``u_dispatch.lane_query_valid[4]`` to ``spare_00_sdfhx1_0``
     - +179.3
   * - 1000 MHz
     - 17
     - ``spare_00_sdfhx1_0`` to ``u_query_in.gen_entry[2].stored[42]``
     - +24.9
   * - 1100 MHz
     - 19
     - ``u_fill.lane_fill_valid[0]`` to ``spare_14_sdfhx1_1``
     - +124.2
   * - 1100 MHz
     - 19
     - ``spare_14_sdfhx1_1`` to ``u_reset.lane_reset_n[1]``
     - +125.7
   * - 1100 MHz
     - 18
     - ``u_dispatch.entries_in_use[0]`` to ``spare_14_sdfhx1_0``
     - +84.4
   * - 1100 MHz
     - 18
     - ``spare_14_sdfhx1_0`` to ``u_regs.gen_counter[2].count[20]``
     - +24.9
   * - 1100 MHz
     - 16
     - ``u_reset.lane_reset_n[4]`` to ``spare_00_sdfhx1_1``
     - +82.7
   * - 1100 MHz
     - 16
     - ``spare_00_sdfhx1_1`` to ``u_reset.lane_reset_n[5]``
     - +112.3
   * - 1100 MHz
     - 17
     - ``u_regs.error_flags[0]`` to ``spare_00_sdfhx1_0``
     - +83.3
   * - 1100 MHz
     - 17
     - ``spare_00_sdfhx1_0`` to ``u_regs.gen_counter[0].count[1]``
     - +31.8

The chains of 580, 579, 579 and 579 flops became 581, 580, 580 and 580 on
both grades, and the scan shift simulation of the own checks shifts all 21
chains through their exact lengths on both.


7. Power
========

.. list-table:: Power at TT on the workload (sign-off)
   :header-rows: 1

   * - Level
     - Before (mW)
     - After (mW)
   * - 1000 MHz block
     - 293.395 (``nts_eco2``)
     - 293.398 (``nts_eco3``)
   * - 1100 MHz block
     - 321.630 (``nts_1100``)
     - 321.636 (``nts_1100_eco3``)


8. DRC of the new wires
=======================

The sign-off DRC draws a share of the die's 58 x 25 windows of about 10 um.
``make eco3-drc-windows`` lists the windows that each level's changed nets
cross and which of them the level's sign-off run drew, and runs the kit's
KLayout deck on the others, on clips of the start's and the revision's GDS,
failing on any marker that the revision adds. Nets left with a driver and no
load (the old read data nets, which lost their flop) carry no wire and cross
no window. The figures below are of the runs nts_eco3-try and
nts_1100_eco3-try, whose layouts and drawn windows equal those of the
recorded runs.

.. list-table:: Windows crossed by the changed nets
   :header-rows: 1

   * - Level
     - Crossed
     - Drawn by the sign-off run
     - Checked by the own deck
     - New markers
   * - ``nts_eco3``
     - 41
     - 21
     - 20
     - 2 in window 6,13
   * - ``nts_1100_eco3``
     - 72
     - 40
     - 32
     - 2 in window 6,13

On both grades the own deck found one new fault of rule M4.S.5 (parallel run
length of two M4 wires on adjacent tracks, at least 44 nm), marked on both
facing edges, at cluster 15, where a rerouted tie net of the cluster now
starts beside an existing via pad on the next track::

    NEW 6,13 M4.S.5 at (68.8560 131.3760 68.8570 131.3760)      nts_eco3, 1 nm run
    NEW 6,13 M4.S.5 at (68.8930 131.0640 68.9150 131.0640)      nts_1100_eco3, 22 nm run

The router is not given that rule by the technology LEF, and the sign-off
command counts it among the rules that stock blocks break and does not judge
it; ECO 2 added two markers of the same rule (release 1.2 record). The own
check therefore fails on both levels, and the markers stay listed as open
(section 10). Every other window that the changes cross is free of new
markers.


9. Sign-off
===========

Both levels were signed off by whole runs of the command with ``--record``
on the layouts of commit ``66518a8`` (runs eco3-signoff-1 and
g1100-eco3-signoff-1, into ``build/signoff-runs``), which wrote their rows of
``runs/signoff.csv``. The command refuses ``--release`` and ``--record``
together, so the release bars are applied by the release run (``make
signoff``), which compares its figures with these rows::

    SIGNOFF PASS nts_eco3: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS nts_1100_eco3: 31 passed; not applicable: antenna, rebuilt, record

Excerpts of the two reports::

    nts_eco3       frozen      15 of 15 items passed
    nts_eco3       slack       setup/func/SS 0.013843 ns, query_data[58] to u_query_in.port_data[58]$_DFF_P_/D
    nts_eco3       slack       hold/func/FF 0.007048 ns, scan_in[20] to u_regs.s_axi_rdata[3]$_DFF_P_/SI
    nts_eco3       faults      7 of 7 items passed
    nts_1100_eco3  frozen      15 of 15 items passed
    nts_1100_eco3  slack       setup/func/SS 0.010775 ns, fill_tvalid to u_fill.u_port_gate.u_icg/ENA
    nts_1100_eco3  slack       hold/func/FF 0.001155 ns, query_data[25] to u_query_in.port_data[25]$_DFF_P_/D
    nts_1100_eco3  faults      7 of 7 items passed

Each run had 100% of lines and 98.9% of branches covered, 29 of 30 mutants
and 20 of 20 control mutants caught, twelve bench runs in 2.7 s of
simulation against the 40 s allowed, and goals with 0 cells disturbed and 74
and 78 nets rerouted. The four deliberate bugs of ECO 3's patch and the
three of ECO 2's were each caught by the bench, for example::

    eco3_fault_peak_from_register | caught by bench:run/test=core_reset: occupancy rising from a core reset, trial 2: STATUS reads 00000001, a queue peak of 0 below the occupancy 1
    eco3_fault_peak_reset         | caught by bench:run/test=core_reset: after a core reset in the middle of a burst, round 0: STATUS reads 00001000, occupancy 0 and queue peak 8
    eco3_fault_read_bits          | caught by bench:run/test=core_reset: after a core reset in the middle of a burst, round 1: STATUS reads 00000202, a queue peak of 1 below the occupancy 2

The project's own checks passed on both: ``make checks-eco3`` 8 of 8 (flat
setup +10.1 ps at SS, hold +7.0 ps at FF, ``clk`` insertion 477.9 ps, skew
61.8 ps, ``axi_clk`` offset +0.4 ps, IR 1.53 / 1.83%, 21 chains of 30,506
flops shifted), and ``make checks-1100-eco3`` 9 of 9 (flat setup +8.6 ps,
hold +10.4 ps, insertion 479.9 ps, skew 56.9 ps, offset +5.9 ps, IR 1.68 /
2.01%, SLVT 10.0, 22.0 and 11.5%, ports at their budgets with 0.0 ps least
margin at ``query_credit``). These checks ran on the trial runs of the same
layouts (nts_eco3-try and nts_1100_eco3-try).

The equivalence proofs (``make eco3-proofs``) found each routed netlist,
renamed through the checked map, equal to ECO 3's RTL, the fresh synthesis
equal to it, and each routed netlist equal to its start revision outside the
four peak registers and read data bits 12:9 with ``scan_en`` at 0 and the
changed successors' SI cut. ``make eco3-proofs-selftest`` saw the map check
refuse a map with bits 0 and 1 swapped, that map's proof end NOT-EQUIVALENT
at exactly ``peak_before[0]``, ``peak_before[1]``, ``s_axi_rdata[9]`` and
``s_axi_rdata[10]``, and the start proof with read data bits 12:9 left in end
NOT-EQUIVALENT at exactly those four registers. ECO 2's and the grade's
failing cases, which had accepted an undecided end, now decide in about a
second each against the base block's synthesized netlist and pass only on
NOT-EQUIVALENT (``tools/README.rst``).

The hand-off views of both revisions were built and read back
(``make views-eco3 views-1100-eco3``, every read-back check PASS).


10. Open points
===============

* ``make eco3-drc-windows`` fails: each grade adds one M4.S.5 fault in window
  6,13 (section 8), a rule that the router is not given and the sign-off
  command does not judge.
* On the grade, the worst setup path (``fill_tvalid`` to the fill port's clock
  gate) lost 3.4 ps and the worst hold at FF moved from ``query_data[54]``
  (+1.4 ps) to ``query_data[25]`` (+1.2 ps), though the change taps neither;
  the cause was not traced (section 6.1).
* The peak register holds the earlier cycles' peak, not the occupancy's next
  state as first planned. The field is the same at every read; the bench's
  checks are of the field at the ports.
* The west end of the spine has given up most of its spare gates: the
  farthest logic cell from a cluster with a free gate of some kinds is now
  about 100 um away (integration notes, section 14.2).
* Chains 16, 17 and 19 have no ungated chain flop near the queue, so their
  new links run 47 to 245 um along the spine, on claimed buffers.
* The equivalence proofs of ECO 3 pair the claimed flops by a map written
  from the claim table; a map consistent by name but wrong in logic is caught
  only by the proof, which its swapped case shows. Scan mode is not compared;
  the chains rest on the scan shift simulation and the floorplan check.
* The released-function cases of ECO 2 and the grade are now decided against
  the base block's synthesized netlist, proved equal to the released RTL
  first, since a direct comparison with the RTL did not decide reliably
  (``tools/README.rst``).
* The bench's checks of the SRAM models' contents (a zero-mask beat writes
  nothing) reach inside the design, which the sign-off command refuses in a
  bench, so they run only in ``make sim`` and the other simulator targets,
  not in the sign-off runs.
* Until the eight initial credits after a reset have all been given, a
  credit at the ports cannot be told from a returned one, so the bench
  checks the peak only against bounds in that window (after the random runs'
  resets and the axi_reset run's last reset); everywhere else it is exact.
* The bench's last-credit check after ``ENABLE`` clears assumes that the
  dispatcher takes a query in every cycle in which it can.

