======================================
Speed grade 1100 MHz of the block
======================================

The grade is the block as it stands after ECO 2 (ECO 2's function, the ECO
revision's pins) built again from synthesis at a 909 ps core clock and an
1818 ps AXI4-Lite clock, as two levels of its own: ``nts_lane_1100``, the
lane placed eight times, and ``nts_1100``, the top (specification, section
15). Their top modules keep the names ``nts_lane`` and ``nts``. This record
covers the runs of both levels, from the first placement to the whole runs of
the sign-off command with ``--record``, and compares them with the 1000 MHz
revision: the lane of release 1.2 and the ECO 2 top, whose function the grade
carries. The flow's figures are the router's own, with its extraction; the
sign-off figures are the command's.


1. What was built
=================

* RTL. ``make grade-rtl`` copies ``rtl/`` to ``build/g1100/rtl`` and applies
  ECO 2's patch there. The design descriptions ``designs/nts_lane_1100.json``
  and ``designs/nts_1100.json`` name only those copies. No RTL change of the
  grade's own was needed, so there is no patch after ECO 2's.
* Constraints. ``constraints/nts_lane_1100_*.sdc`` and
  ``constraints/nts_1100_*.sdc``: 909 ps and 1818 ps in ``func``, 10 ns in
  ``shift``, the block's budgets outside in ps as in the 1000 MHz grade, and
  545 ps of each lane port's cycle to the top (section 15.2).
* Settings. ``flow/settings/nts_lane_1100.toml`` and ``nts_1100.toml`` are the
  1000 MHz settings with a ``[cells]`` table (RVT, LVT and SLVT for synthesis
  and repair, the SLVT LEF and GDS, the delay cells ``HB*xp67`` freed for
  hold repair), the lane's core width fixed at the 1000 MHz lane's 126.144 um
  and the result pins placed on the east edge by the floorplan, as the ECO
  stage placed them. The floorplan DEF of the top was compared pin by pin
  with the ECO revision's final DEF: all 442 signal pins stand at the same
  place, layer and size.
* Shared files. The flow scripts that both grades read take the new settings
  only where a level names them, with the released values as defaults
  (``flow/common.tcl``, ``floorplan.tcl``, ``floorplan.py``, ``place.tcl``,
  ``scan_swap.tcl``, ``finish.tcl``, the synthesis script). After these
  changes ``make manifest-check`` rebuilt the four 1000 MHz layouts twice in
  this work; both times their final DEFs had the sha256 of
  ``eco/release_1.2.sha256``.

The manifest ``eco/release_1.2.sha256`` holds the four final DEFs of the
release 1.2 run, the clean checkout of ``0e13684`` built with ``make -j2
signoff THREADS=8`` (release 1.2 record). They are equal, digit for digit, to
the four checksums of the clean checkout of ``0e13684`` built on another
machine.


2. Trial at placement
=====================

Both levels went through placement at 909 ps before any clock tree was built
(runs g1100-lane-1 and g1100-block-1 up to ``detail_place``), with scan
flops, clock gates, the 5% derate and 30 ps of uncertainty in, at SS, with
ideal clocks. Synthesis at the grade's clock with SLVT allowed reported the
clock met by its own estimate (lane 17,490 cells, 2 ps to spare; top 9,445
cells, 3 ps), and chose SLVT for 12.6% of the lane's cells.

The worst slack of each class of paths (``make grade-path-classes-placed``,
``flow/path_classes.toml``) on the placed databases as they stand at the end
of this work is in section 6. At the first placement they read, in ps:

=================  ============  ============
Lane class         1000 MHz      1100 MHz
=================  ============  ============
coarse adder       +157.4        +85.0
requantizer        +73.4         +34.0
MLP                +58.2         +20.9
interpolator       +66.8         +46.1
gather             +50.9         +75.6
fill               +188.7        +143.4
=================  ============  ============

=================  ============  ============
Top class          1000 MHz      1100 MHz
=================  ============  ============
query input        +80.2         +96.2
credit output      +78.0         +87.0
fill ports         +90.5         +106.6
result ports       +68.1         +87.5
AXI ports          +632.0        +477.7
spine to lanes     +87.9         +109.2
lanes to spine     +122.7        +146.0
=================  ============  ============

No class missed at placement, so the gate to clock trees (within about 5% of
the period) was passed at once. The classes that the plan named behave as
follows:

* Coarse-coordinate adder of the address generator: +85.0 ps. Synthesis
  kept it a ripple of eight ``FAx1`` carry stages in LVT, as at 1000 MHz; the
  ripple fits in the shorter cycle with room, so no other adder structure was
  asked for.
* Requantizer total and leading-one search: +34.0 ps, the second worst class.
  Its worst path is the total's adder, from ``u_mlp.readout`` into
  ``u_requant.total``: a carry chain of ``FAx1`` and ``MAJx2`` cells, partly
  SLVT. The leading-one search behind the total is not on the class's worst
  path.
* MAC array (MLP): +20.9 ps, the worst class of the lane at placement, from
  ``u_mlp.activation`` through a carry-save tree of full adders into
  ``u_mlp.product``. It was not named in the plan and is the new class; it met
  with SLVT on 12.8% of the lane's cells.

At the top every class met with ideal clocks. The class that decided the
top's closure appeared only with the built tree: the query input window
(section 4).


3. Runs to routing
==================

``runs/runs.csv`` holds every run below (g1100-lane-1 to 6,
g1100-block-1 to 7). The hold figure there is the worst at FF.

Lane
----

* g1100-lane-1: routed clean, setup +30.7 ps at SS, hold +5.0 ps at FF. The
  grade's SLVT cells and delay cells left hold at FF 6 ps under the 1000 MHz
  lane's +11.0 ps, and hold inside a partition reads worse when the block is
  timed flat. Fix: hold margin of the tree and route stages 15 ps (10 ps at
  1000 MHz).
* g1100-lane-2: setup +33.4, hold +8.9 ps at FF.
* The first sign-off run of that lane failed one check: the port buffer rule
  (``lane_query_valid`` met logic with no buffer between). Setup repair in
  the placement stage had taken the input buffer out, since the query valid
  feeds the address generator's input clock gate and an AND gate on the
  lane's worst input path. Fix: the placement stage holds the buffers of the
  ports that a level names (``place.hold_port_buffers``).
* g1100-lane-3: with every port buffer held, global route overflowed two
  gcells by one track, one at the south pin edge under the fill pins, where
  the held buffers and the hold delay cells of the fill inputs crowd, and one
  in the corridor between SRAM banks 2 and 3. g1100-lane-4 with a global
  route reserve of 0.10 in place of 0.15 still overflowed at the pin edge.
* g1100-lane-5: only the query ports' buffers held, reserve 0.15 again: the
  pin edge cleared and the corridor overflowed by one track. Fix: the
  corridor kept at 20% density in place of 30%.
* g1100-lane-6: routed clean, setup +15.3 ps at SS and hold +6.1 ps at FF by
  the router's extraction. The sign-off command read setup +13.1 ps and hold
  +10.2 ps, and gave SIGNOFF PASS with ``--record`` (section 5).

Top
---

* g1100-block-1: the tree stage closed setup at +1.3 ps and left hold at
  -12.1 ps on ``query_data`` at FF; global route overflowed one gcell by one
  track in the pin strip under north lane 2. Cause of the hold miss: the
  query capture registers' clock ran 82 ps ahead of the launch reference at
  SS and 34 ps behind it at FF, since the reference register sits behind a
  clock gate and RVT delay buffers, which slow down more from FF to SS than
  the capture registers' long tree wires. Fixes: the delay buffers that
  balance the tree's roots in the tree's own Vt (``BUFx2_ASAP7_75t_L``, 20 ps
  a step), and the pin strips at 30% density in place of 40%.
* g1100-block-2: hold -16.9 ps after the tree; global route overflowed one
  gcell by one track in the collector's reorder logic, which the grade's
  synthesis builds larger. Fix: a global route reserve of 0.10 in place of
  0.15 on the top, whose spine has room.
* g1100-block-3: routed clean; setup -1.2 ps (TNS -1.8 ps) and hold -10.0 ps
  at FF, both on the query inputs and nowhere else: every other class met.
  The window was closed (section 4). Fixes: SLVT scan flops for the query
  capture registers (setup time at SS 21 ps against 36 ps), and LVT delay
  cells for the top's hold repair.
* g1100-block-4: setup +2.0 ps, hold +10.1 ps at FF.
* g1100-block-5, on lane g1100-lane-6 and with the query port buffers held:
  setup -2.8 ps (TNS -8.2 ps) on five query bits, hold +1.7 ps at FF. Those
  five bits had 12 to 13 ps of hold at FF. Fix: a stage on the routed top
  (``flow/vt_eco.tcl``, section 4) that swaps the buffers on a missing path
  to the next faster Vt of the same footprint while every hold check keeps
  its margin; no wire moves.
* g1100-block-6: six swaps, setup +1.3 ps, hold +1.7 ps at FF. The sign-off
  run failed two checks: setup -10.5 ps on ``query_data[1]`` (20 endpoints),
  and the port buffer rule on 21 AXI inputs, whose buffers repair had taken
  out. Cause of the setup gap: the port budgets count from the register at
  the mean clock arrival, and the command, with its own extraction, took a
  register 10 ps later than the flow did. Fixes: every port buffer of the top
  held, and the swap stage aims at 20 ps of setup.
* g1100-block-7: 159 swaps, setup +9.4 ps at SS, hold +3.9 ps at FF and
  +4.3 ps at SS in the flow; routed clean. The sign-off command gave SIGNOFF
  PASS with ``--record`` (section 5).


4. Query input window
=====================

The window is designed as section 15.3 of the specification sets out. The
query capture registers hang on the top's register tree; the command's
clocks check put every one of the 371 port registers of ``clk`` within
22.0 ps of the mean arrival at SS, 11.7 ps at TT and 8.0 ps at FF (bound
45.45 ps) in the recorded run. What each term came to on the final layout
of run g1100-block-7, by the router's extraction (``make
grade-path-classes``; times in ps, clock arrivals with their derate):

.. list-table:: Worst bits of the query input and the credit output
   :header-rows: 1

   * - Check
     - Outside
     - Launch clock
     - Pin to register, or register to pin
     - Capture clock
     - Setup or hold time, uncertainty
     - Slack
   * - Query input setup at SS, ``query_data[13]``
     - 650
     - 435.9 (reference register)
     - 128.2: pin 24.9, SLVT delay cell 24.4, input buffer 38.8, SLVT delay
       cell 22.4, SLVT buffer 17.7
     - 370.6, 65.3 before the reference
     - 18.9 (SLVT flop), 30
     - +16.6
   * - Query input hold at FF, ``query_data[54]``
     - 0
     - 217.4 (reference register)
     - 49.8: pin 8.4, buffer 20.6, input buffer 19.2, wire 1.5
     - 250.1, 32.7 after the reference
     - 4.9, 8
     - +4.1
   * - Credit output setup at SS
     - 650
     - 428.0 (credit register)
     - 159.2: clock to output 67.7, inverter 15.6, output buffer 29.9,
       buffer 44.5, wire 1.5
     - 373.5 (reference register)
     - 30
     - +23.8
   * - Credit output hold at FF
     - 0
     -
     -
     -
     - 8
     - +31.6

The reference register of the port budgets (the register at the mean
arrival) is clocked through a clock gate and its delay buffers; with the
derates it stands 65 ps after the capture registers at SS and 33 ps before
them at FF, and both go against the window. The delay the bits need at FF
is about 50 ps, which at SS costs 100 to 130 ps; the SLVT capture flops
give back 15 ps of setup time, and the swap stage made 108 delay cells and
buffers faster, some twice (RVT to LVT, then LVT to SLVT): 159 swaps on the
paths of 63 query bits, the reset input and six collector skid registers,
each swap worth 4 to 12 ps of setup at SS (the stage's own report,
``build/flow/nts_1100/reports/vt_eco.txt``), with hold at FF kept at +3.9 ps
or better.

The sign-off command reads the window with its own extraction and its own
reference register (section 5).


5. Sign-off runs
================

Both levels were signed off by whole runs of the command with ``--record``
on the final layouts (commit ``5437412`` holds the recorded rows of
``runs/signoff.csv``); the release run (``runs/release_1.3.rst``) repeats
them with ``--release``. Excerpts of the two reports::

    SIGNOFF PASS nts_lane_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS   0.013145 ns (at least 0), lane_fill_valid to u_fill.fill_valid$_DFF_P_/D
    slack hold/func/FF    0.010171 ns (at least 0), lane_fill_data[59] to u_fill.fill_data[59]$_DFF_P_/D
    ir drop/VDD           0.14229 % (at most 1)
    ir drop/VSS           0.13971 % (at most 1)
    power total           39.52 mW on the run test=workload, mode func, corner TT
    goals die_area_um2    11554 (at most 11600)

    SIGNOFF PASS nts_1100: 30 passed; not applicable: frozen, antenna, rebuilt, record
    slack setup/func/SS   0.014227 ns (at least 0), fill_tvalid to u_fill.u_port_gate.u_icg/ENA
    slack output_setup/func/SS 0.078107 ns (at least 0), u_query_in.query_credit$_DFF_P_/QN to query_credit
    slack hold/func/FF    0.001424 ns (at least 0), query_data[54] to u_query_in.port_data[54]$_DFF_P_/D
    ir drop/VDD           1.5339 % (at most 2)
    ir drop/VSS           1.8677 % (at most 2)
    power total           321.6 mW on the run test=workload, mode func, corner TT
    goals texel_interval_times_columns 80 (at most 80)
    goals latency_beyond_mlp_cycles    17 (at most 28)
    goals die_area_um2    1.39e+05 (at most 1.395e+05)
    levels nts_lane       build/signoff-runs/nts_lane_1100/report.json says PASS

The command's worst setup at SS is the fill valid input into the fill
port's clock gate (+14.2 ps), and its worst hold at FF is a query bit
(+1.4 ps); those are the grade's thinnest margins. The command read the
query inputs' setup at SS 12 ps worse than the flow on run g1100-block-6,
and their hold at FF 2.7 ps worse on run g1100-block-7 (flow +4.1 ps), since
the two take different registers as the reference at the mean arrival and
extract the wires apart.

The first whole run of the top, on g1100-block-6, failed (section 3); it was
stopped after the timing checks and its rows were not recorded.


6. Comparison with the 1000 MHz revision
========================================

The tables below are printed by ``flow/grade_record.py`` from the sign-off
reports of runs lane-19 (``nts_lane``, rebuilt in this work to the release
1.2 DEF) and eco2-1 (``nts_eco2``), of the grade's recorded runs, from the
final DEFs and from ``make grade-path-classes`` and
``grade-path-classes-placed``.

Slack in the functional mode, ps (sign-off reports)

=====================  =======  ========  =======  ========  =======  ========  =======
level                  verdict  setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
=====================  =======  ========  =======  ========  =======  ========  =======
lane, 1000 MHz         PASS     +49.2     +16.4    +156.8    +15.0    +213.9    +10.1  
lane, 1100 MHz         PASS     +13.1     +26.5    +130.1    +17.1    +187.0    +10.2  
top, 1000 MHz (ECO 2)  PASS     +13.9     +27.8    +118.7    +15.2    +175.4    +7.0   
top, 1100 MHz          PASS     +14.2     +16.3    +87.1     +11.9    +122.6    +1.4   
=====================  =======  ========  =======  ========  =======  ========  =======

Standard cells by threshold voltage (final DEFs, without taps and fillers; the block counts eight lanes and the top)

=====================  ======  ==============  =============  =============  ============  ===========  ===========
level                  cells   RVT             LVT            SLVT           hold buffers  delay cells  clock cells
=====================  ======  ==============  =============  =============  ============  ===========  ===========
lane, 1000 MHz         20462   14703 (71.9%)   5759 (28.1%)   0 (0.0%)       1096          0            284        
lane, 1100 MHz         20966   13747 (65.6%)   5124 (24.4%)   2095 (10.0%)   1753          1981         284        
top, 1000 MHz (ECO 2)  23302   17211 (73.9%)   6091 (26.1%)   0 (0.0%)       1497          0            406        
top, 1100 MHz          23363   14699 (62.9%)   3533 (15.1%)   5131 (22.0%)   1834          335          442        
block, 1000 MHz        186998  134835 (72.1%)  52163 (27.9%)  0 (0.0%)                                             
block, 1100 MHz        191091  124675 (65.2%)  44525 (23.3%)  21891 (11.5%)                                        
=====================  ======  ==============  =============  =============  ============  ===========  ===========

Mean clock arrival of clk at the level's registers and skew, ps (sign-off reports)

=====================  =====  =====  =====  ====
level                  SS     TT     FF     skew
=====================  =====  =====  =====  ====
lane, 1000 MHz         242.7  173.9  135.6  27.6
lane, 1100 MHz         235.7  169.4  132.5  36.5
top, 1000 MHz (ECO 2)  422.4  302.8  236.9  54.1
top, 1100 MHz          413.8  301.0  238.3  40.2
=====================  =====  =====  =====  ====

Power at TT on the workload, mW, and static IR drop per rail, % (sign-off reports)

=====================  ======  =======  =====  ======  =======  =======
level                  total   leakage  clock  macros  IR VDD   IR VSS 
=====================  ======  =======  =====  ======  =======  =======
lane, 1000 MHz         36.12   0.6524   0.902  32.15   0.12971  0.12743
lane, 1100 MHz         39.52   0.6675   0.948  35.29   0.14229  0.13971
top, 1000 MHz (ECO 2)  293.40  0.0138   1.245  288.98  1.402    1.7067 
top, 1100 MHz          321.63  0.0894   1.351  316.13  1.5339   1.8677 
=====================  ======  =======  =====  ======  =======  =======

Area and cells (sign-off reports)

=====================  ========  =============  =============  ===============  ============  =======
level                  die um2   cell area um2  utilisation %  synthesis cells  placed cells  wire um
=====================  ========  =============  =============  ===============  ============  =======
lane, 1000 MHz         11553.9   3183.9         72.5           17705            20462         149379 
lane, 1100 MHz         11553.9   3182.3         72.5           17485            20966         142666 
top, 1000 MHz (ECO 2)  138997.6  3018.5         130.0          9359             23302         359874 
top, 1100 MHz          138997.6  3008.9         130.0          9312             23363         371891 
=====================  ========  =============  =============  ===============  ============  =======

Worst slack by class after detail_place, ps: nts_lane (1000 MHz) and nts_lane_1100 (1100 MHz)

============  ========  =======  =======  =========  ========  ========
class         setup SS  hold SS  hold FF  setup SS   hold SS   hold FF 
============  ========  =======  =======  =========  ========  ========
coarse_adder  157.4     44.5     16.9     102.6      55.4      21.3    
requant       73.4      40.8     15.4     13.9       17.6      5.2     
mlp           58.2      46.1     18.6     12.7       33.6      15.9    
interp        66.8      47.5     19.8     61.9       39.8      15.3    
gather        50.9      40.5     15.6     98.4       53.1      20.3    
fill          188.7     42.1     16.0     71.0       18.1      3.3     
sram_inputs   211.2     52.5     -4.8     164.5      53.2      -4.5    
from_ports    188.7     43.0     16.0     71.0       18.1      3.3     
to_ports      220.0     94.8     43.2     155.8      116.8     54.2    
============  ========  =======  =======  =========  ========  ========

Worst slack by class after detail_place, ps: nts (1000 MHz, base block) and nts_1100 (1100 MHz)

==============  ========  =======  =======  =========  ========  ========
class           setup SS  hold SS  hold FF  setup SS   hold SS   hold FF 
==============  ========  =======  =======  =========  ========  ========
query_input     80.2      52.5     21.8     82.2       58.7      23.8    
credit_output   78.0      197.3    105.7    94.1       106.0     49.9    
fill_ports      90.5      91.3     52.0     114.9      78.0      43.8    
result_ports    68.1      170.6    99.3     65.1       108.9     53.1    
axi_ports       632.0     74.6     31.4     482.3      48.8      19.6    
axi_registers   53.6      51.6     17.9     95.3       20.2      7.2     
spine_to_lanes  87.9      175.5    79.2     97.7       238.6     119.3   
lanes_to_spine  122.7     158.7    74.2     140.0      172.9     86.5    
query_in        80.2      52.5     21.6     82.2       29.6      9.3     
dispatch        78.4      61.2     22.5     122.7      41.2      19.8    
fill_unit       185.4     59.6     21.8     114.9      59.8      21.9    
collect         68.1      50.1     21.1     65.1       48.4      20.9    
==============  ========  =======  =======  =========  ========  ========

Worst slack by class after final, ps: nts_lane (1000 MHz) and nts_lane_1100 (1100 MHz)

============  ========  =======  =======  =========  ========  ========
class         setup SS  hold SS  hold FF  setup SS   hold SS   hold FF 
============  ========  =======  =======  =========  ========  ========
coarse_adder  134.2     43.6     11.5     36.4       46.1      14.0    
requant       47.5      36.5     13.3     32.5       35.2      13.5    
mlp           48.3      32.6     11.4     36.0       38.0      12.5    
interp        45.2      46.6     13.8     42.0       46.7      15.4    
gather        49.7      46.5     13.7     87.5       46.9      16.7    
fill          127.0     16.8     11.0     15.3       22.3      6.1     
sram_inputs   196.7     96.4     24.5     142.3      90.4      15.9    
from_ports    57.5      16.8     11.0     15.3       22.3      6.1     
to_ports      199.7     70.0     27.8     127.5      98.8      49.5    
============  ========  =======  =======  =========  ========  ========

Worst slack by class after final, ps: nts (1000 MHz, base block) and nts_1100 (1100 MHz)

==============  ========  =======  =======  =========  ========  ========
class           setup SS  hold SS  hold FF  setup SS   hold SS   hold FF 
==============  ========  =======  =======  =========  ========  ========
query_input     18.4      100.0    27.9     20.0       38.2      4.1     
credit_output   99.7      85.8     49.4     23.8       72.6      31.6    
fill_ports      104.5     20.4     7.3      20.4       4.3       3.9     
result_ports    95.9      68.8     26.0     36.5       75.5      33.5    
axi_ports       498.9     74.0     32.0     317.4      89.3      38.6    
axi_registers   86.7      31.1     7.5      97.4       18.2      11.1    
spine_to_lanes  140.7     101.0    19.1     76.9       141.9     50.5    
lanes_to_spine  97.3      85.7     56.9     59.6       86.0      58.5    
query_in        18.4      42.5     12.5     20.0       28.5      4.1     
dispatch        109.5     44.6     13.4     81.6       47.1      14.1    
fill_unit       105.8     20.4     7.3      22.8       4.3       3.9     
collect         95.9      40.1     11.7     36.5       40.8      11.7    
==============  ========  =======  =======  =========  ========  ========

Across the hierarchy, ``make checks-1100`` (flat timing in the router with
both netlists and the sign-off command's parasitics of each level) gave:
setup +7.9 ps at SS and hold +10.4 ps at FF, timed flat with each lane
copy's own parasitics; ``clk`` insertion 479.9 ps and skew 57.1 ps
(1000 MHz: 477.9 and 61.9 ps), ``axi_clk`` +5.8 ps from ``clk`` (+0.4 ps);
static drop with the lane's added to the top's, VDD 1.676% and VSS 2.007%
(1.53 and 1.83%), under 3% per rail; SLVT 10.0% of the lane's cells, 22.0%
of the top's and 11.5% across the block (limit 25%). The flat check first
read setup at -3.3 ps on the fill valid input, which the flat session
references to a lane register at the mean; the swap stage then also took
held port buffers, which fixed it.

The grade's flow figures, in brief: the tree's hold buffers went from 1,096
to 1,753 in the lane and from 1,497 to 1,834 in the top, with 1,981 and 335
delay cells (none at 1000 MHz, where they were barred). Leakage at TT rose
from 0.014 to 0.089 mW in the top, where 22% of the cells are SLVT; the
lane's leakage (0.668 mW) is mostly the SRAMs'. Total power on the workload
rose from 293.4 to 321.6 mW, 9.6%, nearly all of it the SRAMs' 10% scaled
with the clock.

.. image:: ../doc/images/nts_lane_1100_routed.png
   :alt: Routed lane of the 1100 MHz grade

.. image:: ../doc/images/nts_1100_routed.png
   :alt: Routed top of the 1100 MHz grade




7. Proofs, function and own checks
==================================

* Equivalence (``make grade-proofs``, on the final layouts): the routed lane
  and the routed top (lanes as boxes at their pins) are proved equal to the
  grade's RTL, EQUIVALENT with exit 0, in 55 and 33 s. The failing cases
  (``make grade-proofs-selftest``): the routed lane against mutant
  ``lane100_need_high`` of the grade's RTL ends NOT-EQUIVALENT (exit 1); the
  routed top against the released RTL fails on exactly
  ``u_query_in.queue_stall`` and ``u_regs.error_flags[2]``. On the final top
  that run ended INCONCLUSIVE (exit 2) rather than NOT-EQUIVALENT, since the
  tool also found ``fill_tready``'s cone with a register of the released
  RTL's reference that it called dead; the case now accepts exit 1 or 2 with
  exactly those two failing points and fails on exit 0. The CI-sized proof
  of the stitched lane (``make grade-lane-stitched``) passes in CI.
* Function (the command with ``--only lock,design,bench,coverage,mutants,faults``
  on the grade's RTL at 0.909 and 1.818 ns): the locked bench passes all
  twelve runs in 3.30 s of simulated time at the top and 2.37 s through the
  lane (bar 40 s); coverage 100% of lines and 98.9% of branches at both
  levels, as at 1000 MHz; mutants 29 of 30 and 20 of 20 at the top (survivor
  17, proved equal) and 29 of 30 and 19 of 20 in the lane (survivors 23 and
  101, listed in ``runs/mutant_survivors.rst``); ECO 2's three deliberate bugs
  3 of 3, caught by the fills, enable and workload runs. The bench measured 5
  cycles per texel and 57 cycles of latency, as at 1000 MHz.
* Own checks: ``make checks-1100`` 9 of 9 (section 6), with the grade's bad
  cases in ``make checks-selftest-1100``, all of which fail as they must.
* Hand-off views: ``make views`` builds the grade's views as well
  (``doc/integration.rst``, section 13).


8. Open and not run
===================

* Margins. The top's hold at FF is +1.4 ps on ``query_data[54]`` and its
  setup at SS +14.2 ps; the query window fits with little to spare. The
  window rests on 160 threshold swaps after routing and on the reference
  register that each tool takes at the mean arrival, which moved the
  query inputs' setup by 12 ps between the flow and the command.
* The top holds every port buffer against repair, so repair cannot resize
  them; the swap stage changes their Vt only.
* The global route reserve of the top is 0.10 (0.15 at 1000 MHz); the
  routed top has no router marker, and the sign-off DRC passed on its drawn
  windows.
* The top's SLVT share is 22.0%, 3 points under the limit; a later ECO that
  adds SLVT cells has little room.
* As at 1000 MHz: the SRAMs have typical-only views with a 10% derate; the
  kit has no LVS deck; the sign-off DRC samples windows; lane mutants 23 and
  101 are listed, not proved; scan mode is not compared against the RTL; no
  spare flop has been claimed.
* The classes at placement were read once per level, at the first placement
  and on the final placed databases; no run tried another adder structure,
  since none missed.
