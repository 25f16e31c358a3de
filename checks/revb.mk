# ============================================================================
# revb.mk : SRAM clock gate check of revision B
# ============================================================================
# Included at the end of checks/checks.mk. The check reads the routed
# netlists and proves each macro's enable with Yosys's SAT solver, so it
# needs neither the router nor the simulator.

SRAM_GATES_LANE_NETLIST  ?= $(FLOW_BUILD)/nts_lane_b/final.v
SRAM_GATES_BLOCK_NETLIST ?= $(FLOW_BUILD)/nts_b/final.v
SRAM_GATES_TIMEOUT       ?= 120
SRAM_GATES_CASES         := build/proofs-b-gates

# Cell functions come from the combinational libraries. Flops, clock gates
# and macros are read as black boxes, so their outputs are free in the proof.
SRAM_GATES_NLDM  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_GATES_LIBS  := $(foreach vt,RVT LVT SLVT, \
                        --logic-lib $(SRAM_GATES_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                        --logic-lib $(SRAM_GATES_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                        --logic-lib $(SRAM_GATES_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                        --logic-lib $(SRAM_GATES_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                        --cut-lib $(SRAM_GATES_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                    --cut-lib $(SRAM_GATES_NLDM)/fakeram7_256x32.lib --cut-lib $(SRAM_GATES_NLDM)/fakeram_256x128.lib
SRAM_GATES = $(PYTHON) checks/sram_gates.py --top nts_lane --macro fakeram7_256x32 --macro fakeram_256x128 \
             --timeout $(SRAM_GATES_TIMEOUT) $(SRAM_GATES_LIBS)

# ----------------------------------------------------------------------------
# Routed netlists
# ----------------------------------------------------------------------------
# The top holds the lanes as hard macros, so its check counts the eight lane
# instances, finds no SRAM of its own and checks the five macros inside the
# lane's netlist.
.PHONY: checks-sram-gates checks-sram-gates-top
checks-sram-gates:
	@$(call checks_require,$(SRAM_GATES_LANE_NETLIST))
	@$(SRAM_GATES) --netlist $(SRAM_GATES_LANE_NETLIST) --expect 5

checks-sram-gates-top:
	@$(call checks_require,$(SRAM_GATES_LANE_NETLIST) $(SRAM_GATES_BLOCK_NETLIST))
	@$(SRAM_GATES) --netlist $(SRAM_GATES_LANE_NETLIST) --expect 5 --block $(SRAM_GATES_BLOCK_NETLIST) --lanes 8

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Two excerpts of a lane with one bank each: the gate's enable without the
# write term, and the macro on an ungated tap.
.PHONY: checks-sram-gates-selftest
checks-sram-gates-selftest: CHECKS_CASES := $(SRAM_GATES_CASES)/selftest
checks-sram-gates-selftest:
	@$(call checks_expect_failure,sram_gate_write,$(SRAM_GATES) --expect 1 \
	    --netlist tests/cases/sram_gate_write_dropped.v,ce_in can be 1 with ENA and SE of g_latent\[0\].u_bank.u_gate.u_icg at 0)
	@$(call checks_expect_failure,sram_gate_ungated,$(SRAM_GATES) --expect 1 \
	    --netlist tests/cases/sram_gate_ungated.v,clk reaches the port clk with no clock gate)
	@echo "checks-sram-gates-selftest: the SRAM gate check failed on both bad inputs"

# The routed lane with the write term dropped from the gate of bank 0 by two
# new cells, written by tests/cases/sram_gate_drop_write.py
.PHONY: checks-sram-gates-routed-selftest
checks-sram-gates-routed-selftest: CHECKS_CASES := $(SRAM_GATES_CASES)/selftest
checks-sram-gates-routed-selftest:
	@$(call checks_require,$(SRAM_GATES_LANE_NETLIST))
	@mkdir -p $(SRAM_GATES_CASES)
	@$(PYTHON) tests/cases/sram_gate_drop_write.py $(SRAM_GATES_LANE_NETLIST) $(SRAM_GATES_CASES)/write_dropped.v
	@$(call checks_expect_failure,sram_gate_routed_write,$(SRAM_GATES) --expect 5 \
	    --netlist $(SRAM_GATES_CASES)/write_dropped.v,ce_in can be 1 with ENA and SE of g_latent\[0\].u_bank.u_gate.u_icg at 0)
