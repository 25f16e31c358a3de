=================================
ECO revision: result pins moved east
=================================

1. Change
=========

The texture unit's next floorplan takes the result bus on the east edge of
the block. The ECO stage (``flow/eco.tcl``) reads the routed base block of run
block-16 and writes run eco-1. It moves the 74 ``result_*`` pins from the
south edge at the east end to M4 tracks on the east edge, centred on the
spine, and reroutes only their nets. The stage's log reads::

    eco: 74 pins on the east edge between y 102.96 and 138.96 um
    eco: at global route, setup 27.0 ps, hold 11.8 ps
    eco: 1132 routed nets held around the result nets
    eco: antennas 0, router markers 0

In a first trial the router also moved the wires of eight neighbouring nets,
one clock leaf among them. The stage therefore holds the wire of every routed
net within 10 um of the result nets as a special wire while the router runs,
and gives it back afterwards. ``flow/eco_changes.py`` then compares the ECO's
DEF with the base's and fails the stage on any cell, pin or wire that the move
does not explain. Its report for eco-1 reads::

    cells_added         0
    cells_removed       0
    cells_resized       0
    cells_moved         0
    cells_disturbed     0
    pins_moved         74
    nets_rerouted      74

No register was needed, so ``eco/`` holds no RTL patch, and the latency is
that of the base.

2. Port paths
=============

The slack of the port paths before and after the move is given below, as the
stage's own timing reports at the worse of SS and FF. The fill paths do not
change, because no fill net was touched.

.. list-table:: Port slack before and after the ECO (ps)
   :header-rows: 1

   * - Ports
     - Base, setup / hold
     - ECO at global route
     - ECO routed
   * - ``result_valid``, ``result_data`` out
     - 142.5 / 89.0
     - 157.7 / 78.0
     - 154.3 / 79.0
   * - ``result_ready`` in
     - 56.5 / 36.7
     - 85.9 / 25.4
     - 88.5 / 21.0
   * - ``fill_*`` in
     - 67.0 / 11.9
     - 64.2 / 16.8
     - 67.0 / 11.9
   * - ``fill_tready`` out
     - 132.3 / 90.0
     - 131.5 / 90.8
     - 132.3 / 90.0

Every port path is constrained at 500 ps outside the block. The worst result
path of the routed ECO reads, from ``reports/eco_ports_final.txt``::

    Startpoint: u_collect.result_data[0]$_DFFE_PP_
    Endpoint: result_data[0] (output port clocked by clk)
    -500.00  911.18   output external delay
             154.26   slack (MET)

The ECO's sign-off configuration sets ``fill_*`` and ``result_*`` at 500 ps as
its own targets. The included limits set them at 400 ps, and the sign-off
command judges those first: a trial copy of the SDC with the fill inputs at
450 ps still passed its ``sdc`` check. The 500 ps therefore shows in the SDC
(``set_input_delay 0.500000 ... -max`` in the run's timing tables) and in the
slack reports above, not as a bar of the command.

3. Sign-off
===========

Run eco-1 of the ECO was signed off by a whole run of the sign-off command
with ``--record``, which added the ECO's rows to ``runs/signoff.csv``, on the
lane's run of the same lane and GDS::

    SIGNOFF PASS nts_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` check compared the ECO with the base's final DEF and passed all
eight items, with the 74 result pins excepted (``pins`` and ``pin_order``
allow 74 changes). It counts no added, removed, resized or moved cell and 74
rerouted nets, and the goal on the disturbed cells reads 0 against 500. The
``equiv`` and ``rtl`` checks passed against the base's synthesized netlist
and the RTL, and the equivalence tool proved the ECO's routed netlist equal to
the base's, register by register with the lanes as black boxes
(``make eco-equivalence``; a copy with two result bits swapped fails).

The project's own checks on the ECO (``make checks-eco``) read::

    timing        PASS  worst setup slack 29.7 ps (func SS), worst hold slack 9.6 ps (func FF)
    clock         PASS  clk insertion 486.3 ps, skew 66.8 ps; axi_clk insertion 460.8 ps, skew 5.5 ps, offset -0.1 ps
    floorplan     PASS  lane start utilization 53.9%, lane aspect 1.473, block aspect 2.375, channel width 10.368 um
    slvt          PASS  lane 0.0%, top 0.0%, block 0.0%, at most 25%
    ir            PASS  VDD 1.538%, VSS 1.873%, lane and top added, at most 3% per rail
    scan          PASS  21 chains, 30502 flops, each shifted through its exact length
    xcheck        PASS  four states, no control output unknown after both resets

The floorplan check applies the ECO's pin rules, with the result pins on the
east edge, and fails on a copy with a result pin on the south edge. The ECO's
figures match the base's apart from the wire length (356,706 um against
361,140 um), the power (292.63 mW against 292.64 mW) and the DRC's stock
markers (356,415 against 355,280), since only the result wires changed.

4. Pictures
===========

The east end of the block is shown below before and after the ECO, on M3 to
M5 (``make flow-eco-pictures``). In the base the result wires leave the spine
for the south edge below lane 7. After the ECO they run on M4 to the east
edge at the end of the spine.

.. image:: ../doc/images/nts_east.png

.. image:: ../doc/images/nts_eco_east.png

5. Not checked
==============

The ECO's 500 ps targets are not bars of the sign-off command, as section 2
says. The DRC of the ECO's run samples 290 of the die's 1,450 windows, like
the base's.
