========================================================
Revision B: equivalence proofs and SRAM clock gate check
========================================================

1. Proofs
=========

Revision B must have ECO 3's function at every port and register, and each
of its 40 SRAM macros is clocked through a gate whose enable is the macro's
chip enable. The equivalence checker proves revision B's RTL equal to ECO 3's
RTL with the macro clock pins left out, and each routed netlist equal to
revision B's RTL. The proofs ran as run revb-proofs-1 (``make revb-proofs
revb-proofs-selftest THREADS=4`` in an empty ``build/proofs-b``) at commit
``06a5b20``, on the routed lane of run lane-b-4 (final DEF sha256
``0b2ae318...``, the signed-off lane) and the routed top of run revb-top-2
(final DEF ``10d81aab...``, the signed-off top). The machine carried a load
of about 30 from other layout and sign-off runs.

The proofs and their outcomes are given below. Times are the checker's own,
from its report, and the memory is its peak.

.. list-table:: Proofs of run revb-proofs-1
   :header-rows: 1

   * - Proof
     - Candidate
     - Reference
     - Registers paired
     - Verdict
     - Time, memory
   * - ``rtl``
     - revision B's RTL, the whole block with eight lanes
     - ECO 3's RTL, the same
     - 30,779 and 30,779
     - EQUIVALENT (exit 0)
     - 67.0 s, 2.0 GB
   * - ``rtl-top``
     - revision B's RTL, the top, lanes as black boxes
     - ECO 3's RTL, the same
     - 2,427 and 2,427
     - EQUIVALENT (exit 0)
     - 0.8 s, 0.1 GB
   * - ``rtl-lane``
     - revision B's lane RTL
     - ECO 3's lane RTL
     - 3,544 and 3,544
     - EQUIVALENT (exit 0)
     - 7.1 s, 0.2 GB
   * - ``lane``
     - routed lane (lane-b-4)
     - revision B's lane RTL
     - 3,549 and 3,581
     - EQUIVALENT (exit 0)
     - 72.0 s, 1.1 GB
   * - ``block``
     - routed top (revb-top-2), lanes as black boxes
     - revision B's top RTL
     - 2,427 and 2,518
     - EQUIVALENT (exit 0)
     - 38.9 s, 0.7 GB

The registers count flops and the latches of the clock gates. The routed
netlists hold more, namely their spare flops, which drive nothing. The whole
target took 247 s and its failing cases 182 s. The pass line of ``rtl``
reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
    of mode strict, register by register, assuming control_rule: off
    (glitches on clocks and resets are not looked for); boxes, compared at
    their pins alone: 40

In the RTL proofs both references come from the same RTL reader, with the
SRAMs as black boxes compared at every pin. The clk pin of each macro is
moved to a new input in both references, which the edit checks for exactly
40 macros (5 in a lane), and revision B's 40 gates then drive nothing and
are dropped (``40 of 312 clock gates dropped without load``). Every other
macro pin, including ``ce_in``, ``we_in``, the address and the write data,
is compared, and so is every output bit (137), with ``scan_en`` free, so the RTL
proofs cover the shift mode as well. In the routed lane's proof the clk pins
are compared with the gate outputs of the RTL, so the gates themselves are
proved there.


2. Failing cases
================

Each failing case must end NOT-EQUIVALENT (exit 1) at exactly the points
given below. The changed registers come from ``tests/cases/
revb_proof_result_bit.patch`` (bit 0 of the result port register inverted)
and ``tests/cases/revb_proof_fill_valid.patch`` (the lane's fill valid flop
drops beats to the weight SRAM).

.. list-table:: Failing cases of run revb-proofs-1
   :header-rows: 1

   * - Case
     - Verdict
     - Failing points
     - Time
   * - lane RTL, clk pins not cut
     - NOT-EQUIVALENT (exit 1)
     - the five macro clk pins, 1792 others undecided
     - 7.0 s
   * - top RTL, result bit changed
     - NOT-EQUIVALENT (exit 1)
     - ``u_collect.result_data[0]`` alone, confirmed by the sweep
     - 1.9 s
   * - lane RTL, fill valid changed
     - NOT-EQUIVALENT (exit 1)
     - ``u_fill.fill_valid`` alone, confirmed by the sweep
     - 3.0 s
   * - routed lane against the changed lane's synthesis
     - NOT-EQUIVALENT (exit 1)
     - ``u_fill.fill_valid`` alone
     - 3.4 s
   * - routed top against the changed top's synthesis
     - NOT-EQUIVALENT (exit 1)
     - ``u_collect.result_data[0]`` alone
     - 1.6 s

The two syntheses of the changed RTL were first proved equal to it (75.3 and
39.4 s, exit 0). The uncut case names the five gates as registers without
partner, which is the expected cause.


3. Causes and fixes
===================

The checker reads word cells in the golden alone, and a first RTL job with
both references as word cells ended ``REJECTED (exit 3): candidate-unparsable
... parameters on an instance``. Revision B's reference is therefore mapped
to Yosys's gate cells without optimization, with each flop named after its
bit. The mapping wrote x for out-of-range part-selects (``REJECTED: ... an x
or z on pin B``), which it now writes as 0. The golden's x stays free, so the
proof would fail if such a value reached a compare point.

The mapping drops flops without load. Bit 7 of ``u_dispatch.last_grant`` is
such a flop, and the golden's copy then had no partner, so the changed
register of the top ended ``INCONCLUSIVE (exit 2): registers do not pair one
to one`` with the diagnosis ``unmatched ... _11384_[7] (dead)``. Both
references now have an output that reads the bit, so it is compared as well.

A register whose next state differs is decided by a trace from power-up to a
port. At the whole block with its lanes that search often gives up. Of ten
runs with a changed register of the top (write response error, read data bit
0 and result data bit 0), four ended with exit 1 and six with exit 2, one of
them with a budget of 3600 s, while the same cases at the top and at the lane
ended with exit 1 in under 3 s. The RTL cases therefore run at those levels,
and each is followed by a run with ``search: points``, which lists every
point that differs (the verdict's own diagnosis listed none in one run).

Against revision B's RTL a netlist's flop may hold the complement of its
partner, and the first routed lane case, against the changed RTL, failed at
3081 points. The netlist cases are decided against the synthesis of the
changed RTL instead, whose flops pair with one polarity, as the ECO 2 and
ECO 3 cases are.


4. SRAM clock gate check
========================

``checks/sram_gates.py`` reads a routed netlist and, for every SRAM macro,
traces its clk pin back through buffers and inverters to the GCLK pin of an
integrated clock gate (even parity), and that gate's CLK pin to the ``clk``
port and its SE pin to the ``scan_en`` port. A gate must serve one macro.
It then proves with Yosys's SAT solver, over the netlist with every flop,
clock gate and macro read as a black box whose outputs are free, that the
macro's ``ce_in`` implies the gate's ENA or SE. The cell functions come from
the kit's combinational Liberty files. A proof without an answer within its
time limit (120 s each) is a failure.

The check ran as run revb-gates-1 at commit ``06a5b20``, on the same
netlists. ``make checks-sram-gates`` on the routed lane gave the table below
in 108 s. ``make checks-sram-gates-top`` found the 8 instances of
``nts_lane`` and no SRAM of the top's own, and then checked the lane's
netlist with the same result (118 s). At the top the lanes are hard macros,
so the macros behind the 40 gates are checked once, in the lane's netlist.

.. list-table:: Gates of the routed lane, run revb-gates-1
   :header-rows: 1

   * - Macro
     - Gate
     - Buffers between
     - ``ce_in`` implies ENA or SE
   * - ``g_latent[0].u_bank.u_ram``
     - ``g_latent[0].u_bank.u_gate.u_icg``
     - 1
     - proved
   * - ``g_latent[1].u_bank.u_ram``
     - ``g_latent[1].u_bank.u_gate.u_icg``
     - 1
     - proved
   * - ``g_latent[2].u_bank.u_ram``
     - ``g_latent[2].u_bank.u_gate.u_icg``
     - 1
     - proved
   * - ``g_latent[3].u_bank.u_ram``
     - ``g_latent[3].u_bank.u_gate.u_icg``
     - 1
     - proved
   * - ``u_weight.u_ram``
     - ``u_weight.u_gate.u_icg``
     - 1
     - proved

The check failed on each of its bad inputs, as it must. Two are lane
excerpts in ``tests/cases/`` with one bank each (``make
checks-sram-gates-selftest``), and the third is the routed lane with two
cells added by ``tests/cases/sram_gate_drop_write.py`` so that the gate of
bank 0 opens for reads alone (``make checks-sram-gates-routed-selftest``)::

    fault: g_latent[0].u_bank.u_ram: ce_in can be 1 with ENA and SE of g_latent[0].u_bank.u_gate.u_icg at 0 (ce_in=1, we_in=1, ENA=0, SE=0)
    fault: g_latent[0].u_bank.u_ram: clk reaches the port clk with no clock gate (ungated net)
    fault: g_latent[0].u_bank.u_ram: ce_in can be 1 with ENA and SE of g_latent[0].u_bank.u_gate.u_icg at 0 (ce_in=1, we_in=1, ENA=0, SE=0)


5. What is not proved
=====================

The following is not covered by these proofs or by the gate check.

- The 40 macro clk pins are left out of the RTL proofs by design. The gates
  are proved in the routed lane against revision B's RTL, and the gate check
  shows that they open for every access.
- The netlist proofs hold ``scan_en`` at 0 and take ``scan_out`` off, so the
  scan chains are left to the scan shift simulation of the project's checks.
- ``control_rule: off``: glitches on clocks and resets and the crossings
  between ``clk`` and ``s_axi_aclk`` are not looked at, as in the proofs of
  the earlier revisions.
- The gate check proves the implication over every state, reachable or not.
  That is stricter than needed, and an enable formed a cycle early from
  registered state would fail it even where it covers every reachable
  access. It does not time the enable. The clock gating check at SS is the
  timer's, in sign-off.
- The failing case of the whole block's RTL proof with a changed register is
  not part of ``revb-proofs-selftest``, for the reason given in section 3.
  The cut itself is shown at the lane, where the uncut proof fails at exactly
  the five clk pins.
- The top's gate check reads the lane netlist that ``SRAM_GATES_LANE_NETLIST``
  names (``build/flow/nts_lane_b/final.v``). It does not prove that this is
  the netlist behind the lane abstract that the top was built on. The lane's
  final DEF of run lane-b-4 is the one that the top's record names.
