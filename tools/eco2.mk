# ============================================================================
# eco2.mk : gatesyn and eqcheck runs of revision ECO 2
# ============================================================================
# Included by the Makefile after flow/eco2.mk and tools/eco.mk, whose library
# list, lane ports and filler filter it reuses.

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script and settings as the base block's synthesis, on the patched
# copies. The netlist is the reference of the sign-off's equivalence check.
$(ECO2_DIR)/synth.stamp: $(ECO2_BLOCK_RTL) $(ECO2_RTL)/patch.stamp tools/synth.tcl \
        constraints/nts_func.sdc constraints/nts_common.sdc $(LANE_DIR)/views/nts_lane_SS.lib
	@mkdir -p $(ECO2_DIR)/synth
	@$(STAMP) check $@ $^ || { \
	    echo "synthesis: nts_eco2"; \
	    SYNTH_TOP=nts SYNTH_SOURCES="$(ECO2_BLOCK_RTL)" SYNTH_DEFINES="$(LANE_DEFINES)" SYNTH_BLACKBOXES=nts_lane \
	    SYNTH_EXTRA_LIBS=$(LANE_DIR)/views/nts_lane_SS.lib SYNTH_SDC=constraints/nts_func.sdc \
	    SYNTH_NETLIST=$(ECO2_DIR)/synth.v SYNTH_REPORTS=$(ECO2_DIR)/synth \
	    THREADS=$(THREADS) timeout $(STAGE_TIME) $(SYNTHESIS) tools/synth.tcl \
	        > $(ECO2_DIR)/synth.log 2>&1 \
	        || { tail -20 $(ECO2_DIR)/synth.log; echo "synthesis: nts_eco2 failed"; exit 1; }; \
	    grep "FLOW-040" $(ECO2_DIR)/synth.log; \
	    $(STAMP) write $@ $^; }

.PHONY: eco2-synth
eco2-synth: $(ECO2_DIR)/synth.stamp

# ----------------------------------------------------------------------------
# Proof folders
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link, so it runs in the real folder, which
# make knows as $(ECO2_PROOFS). ECO2_NETLIST names another netlist to prove,
# such as the mapping's, before the routed one exists.
ECO2_EQ      := $(abspath $(shell realpath -m $(ECO2_DIR)))/equivalence
ECO2_PROOFS  := $(ECO2_DIR)/equivalence
ECO2_NETLIST ?= $(ECO2_DIR)/final.v
ECO2_EDIT    := $(PYTHON) flow/eco2_netlist.py
ECO2_FAILING := $(PYTHON) tools/eqcheck_failing.py

# The two registers whose next state the patch changes
ECO2_CHANGED := u_query_in.queue_stall$$_DFF_P_ u_regs.error_flags[2]$$_DFF_P_
ECO2_CUTS    := $(foreach register,$(ECO2_CHANGED),--point '$(register)/D')
ECO2_EXPECT  := --expect $(foreach register,$(ECO2_CHANGED),'$(register)')

ECO2_RTL_PROOF_INPUTS := $(ECO2_RTL)/patch.stamp $(ECO2_DIR)/synth.stamp $(SRAM_MODELS) \
                         tools/eqcheck_eco2.yaml tools/netlist_ports.py tools/eqcheck_failing.py flow/eco2_netlist.py

# $(call eco2_prove,FOLDER,JOB): exit status of eqcheck in FOLDER
eco2_prove = sed -e "s|@LIBS@|$(ASAP7_LIBS)|g" -e "s|@THREADS@|$(THREADS)|g" $2 > $1/job.yaml && \
    cd $1 && timeout $(STAGE_TIME) $(EQUIVALENCE) --config job.yaml > run.log 2>&1

# ----------------------------------------------------------------------------
# Netlist against RTL
# ----------------------------------------------------------------------------
# The reference is the RTL with the lanes and SRAMs as black boxes and without
# scan_out. The netlist loses fillers, taps and scan_out, and the router's
# clones of a clock gate are joined into the gate, because a failing proof
# with unpaired clones ends undecided. The edit refuses a clone that reads
# other signals than its gate.
# $(call eco2_rtl_proof,NETLIST,SOURCES,FOLDER[,STAGES]): exit status of eqcheck,
# with the stages of eco2-synth as hints unless STAGES names others
define eco2_rtl_proof
rm -rf $3 && mkdir -p $3/inputs && \
timeout $(STAGE_TIME) $(SYNTHESIS) ref --top nts --names verilog --ignore-assertions --threads $(THREADS) \
    $(ECO_EQ_LIBS) --blackbox nts_lane --blackbox fakeram7_256x32 --blackbox fakeram_256x128 \
    --remove-port scan_out --findings $3/inputs/reference.findings -o $3/inputs/reference.v \
    $2 $(SRAM_MODELS) > $3/reference.log 2>&1 \
    || { tail -20 $3/reference.log; exit 1; }; \
$(call eco_logic_cells,$1,$3/inputs/logic.v) && \
$(PYTHON) tools/netlist_ports.py --remove scan_out $3/inputs/logic.v $3/inputs/ports.v && \
$(ECO2_EDIT) merge $3/inputs/ports.v $3/inputs/netlist.v > $3/merge.log 2>&1 \
    || { cat $3/merge.log; exit 1; }; \
rm -f $3/inputs/logic.v $3/inputs/ports.v && \
cp -r $(or $4,$(ECO2_DIR)/synth/stages) $3/inputs/stages && \
for stage in $3/inputs/stages/*.v; do cat $3/inputs/reference.v.boxes >> $$stage; done && \
( $(call eco2_prove,$3,tools/eqcheck_eco2.yaml) )
endef

# The join must refuse a clone whose enable comes from another signal.
.PHONY: eco2-merge-selftest
eco2-merge-selftest: tests/cases/eco2_clone_other_enable.v flow/eco2_netlist.py
	@mkdir -p $(ECO2_PROOFS)
	@if $(ECO2_EDIT) merge $< $(ECO2_PROOFS)/merge_selftest.v > $(ECO2_PROOFS)/merge_selftest.log 2>&1; then \
	    echo "equivalence: the clone join took a clone that reads another enable"; exit 1; \
	elif grep -q "u_icg_clone_1/ENA reads other" $(ECO2_PROOFS)/merge_selftest.log; then \
	    cat $(ECO2_PROOFS)/merge_selftest.log; echo "equivalence: the clone join refused as it must"; \
	else \
	    cat $(ECO2_PROOFS)/merge_selftest.log; echo "equivalence: the clone join failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# The released function as a netlist
# ----------------------------------------------------------------------------
# A case that must fail is decided against the base block's synthesized
# netlist, which is first proved equal to the released RTL. Against the RTL
# itself a failing case ends INCONCLUSIVE whenever the trace search from
# power-up runs short: each flop of the netlist holds the complement of its
# RTL partner, so a register whose next state differs has no polarity that
# pairs it, and only a trace to a port can decide. Between two netlists the
# registers pair by name with one polarity, and a differing next state
# decides in the first frame.
ECO2_RELEASED := $(BLOCK_DIR)/synth.v

.PHONY: eco2-released
eco2-released: $(ECO2_PROOFS)/released.stamp

$(ECO2_PROOFS)/released.stamp: $(ECO2_RELEASED) $(BLOCK_DIR)/synth.stamp $(BLOCK_RTL) $(SRAM_MODELS) \
        tools/eqcheck_eco2.yaml tools/netlist_ports.py flow/eco2_netlist.py
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: the released RTL's synthesized netlist against the released RTL"; \
	    $(call eco2_rtl_proof,$(ECO2_RELEASED),$(BLOCK_RTL),$(ECO2_EQ)/released,$(BLOCK_DIR)/synth/stages); \
	    status=$$?; grep -o 'Verdict: .*' $(ECO2_EQ)/released/run.log | tail -1 | cut -c1-160; \
	    if [ $$status -ne 0 ]; then echo "equivalence: the released synthesis not proved (exit $$status)"; exit 1; fi; \
	    $(STAMP) write $@ $^; }

# The netlist, without fillers, taps and scan_out and with its clock gate
# clones joined, against the released function. Only exit 1 with exactly the
# expected points passes.
# $(call eco2_released_case,NETLIST,FOLDER,EXPECT,NAME)
define eco2_released_case
rm -rf $2 && mkdir -p $2/inputs && \
$(call eco_logic_cells,$1,$2/inputs/logic.v) && \
$(PYTHON) tools/netlist_ports.py --remove scan_out $2/inputs/logic.v $2/inputs/ports.v && \
$(ECO2_EDIT) merge $2/inputs/ports.v $2/inputs/netlist.v > $2/merge.log 2>&1 \
    || { cat $2/merge.log; exit 1; }; \
rm -f $2/inputs/logic.v $2/inputs/ports.v && \
$(PYTHON) tools/netlist_ports.py --remove scan_out $(ECO2_RELEASED) $2/inputs/released.v && \
timeout $(STAGE_TIME) $(SYNTHESIS) ref --top nts --names verilog --threads $(THREADS) \
    $(ECO_EQ_LIBS) --blackbox nts_lane --findings $2/inputs/reference.findings \
    -o $2/inputs/reference.v $(ECO_LANE_PORTS) $2/inputs/released.v > $2/reference.log 2>&1 \
    || { tail -20 $2/reference.log; exit 1; }; \
( $(call eco2_prove,$2,tools/eqcheck_functional.yaml) ); \
status=$$?; $(ECO2_FAILING) $2/report.json $3; points=$$?; \
if [ $$status -eq 1 ] && [ $$points -eq 0 ]; then \
    echo "equivalence: $4 fails as it must (exit $$status)"; \
else \
    echo "equivalence: FAIL $4 gave exit $$status"; exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Mapping on the ECO's netlist
# ----------------------------------------------------------------------------
# The spare cells of the ECO's routed netlist connected as ECO 2's gates, by a
# text edit, must equal the patched RTL and differ from the released function
# in exactly the two changed registers. It needs no layout of ECO 2.
.PHONY: eco2-mapping
eco2-mapping: $(ECO2_PROOFS)/mapping.stamp

$(ECO2_PROOFS)/mapping.stamp: $(ECO_DIR)/final.v $(ECO2_BLOCK_RTL) $(ECO2_PROOFS)/released.stamp $(ECO2_RTL_PROOF_INPUTS) \
        tools/eqcheck_functional.yaml
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: ECO 2 mapping on the ECO's netlist"; \
	    rm -rf $(ECO2_EQ)/mapping && mkdir -p $(ECO2_EQ)/mapping && \
	    $(ECO2_EDIT) map $(ECO_DIR)/final.v $(ECO2_EQ)/mapping/final.v > $(ECO2_EQ)/mapping/map.log 2>&1 \
	        || { cat $(ECO2_EQ)/mapping/map.log; exit 1; }; \
	    cat $(ECO2_EQ)/mapping/map.log; \
	    $(call eco2_rtl_proof,$(ECO2_EQ)/mapping/final.v,$(ECO2_BLOCK_RTL),$(ECO2_EQ)/mapping/patched); \
	    status=$$?; tail -1 $(ECO2_EQ)/mapping/patched/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: the mapping is not proved (exit $$status)"; exit 1; fi; \
	    $(call eco2_released_case,$(ECO2_EQ)/mapping/final.v,$(ECO2_EQ)/mapping/released,$(ECO2_EXPECT),the mapping against the released function); \
	    echo "equivalence: the mapping equals the patched RTL and differs from the released function as it must"; \
	    $(STAMP) write $@ $^; }

# ----------------------------------------------------------------------------
# Routed netlist against the patched RTL
# ----------------------------------------------------------------------------
.PHONY: eco2-equivalence eco2-equivalence-selftest
eco2-equivalence: $(ECO2_PROOFS)/rtl.stamp

$(ECO2_PROOFS)/rtl.stamp: $(ECO2_NETLIST) $(ECO2_BLOCK_RTL) $(ECO2_RTL_PROOF_INPUTS)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: nts_eco2 against its patched RTL"; \
	    $(call eco2_rtl_proof,$(ECO2_NETLIST),$(ECO2_BLOCK_RTL),$(ECO2_EQ)/rtl); \
	    status=$$?; tail -1 $(ECO2_EQ)/rtl/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: nts_eco2 not proved (exit $$status)"; exit 1; fi; \
	    $(STAMP) write $@ $^; }

# The routed netlist against the released function must fail, on exactly
# the two changed registers.
eco2-equivalence-selftest: $(ECO2_NETLIST) $(ECO2_PROOFS)/released.stamp $(ECO2_RTL_PROOF_INPUTS) tools/eqcheck_functional.yaml
	@$(call eco2_released_case,$(ECO2_NETLIST),$(ECO2_EQ)/rtl-selftest,$(ECO2_EXPECT),nts_eco2 against the released function)

# ----------------------------------------------------------------------------
# Routed netlist against the ECO's, register by register
# ----------------------------------------------------------------------------
# The reference is written from the ECO's netlist. In copies of both netlists
# the D pins of the two changed registers become inputs of their own, so
# their next state is left out and every other register, output and lane pin
# is compared.
# $(call eco2_register_proof,CUTS,FOLDER): exit status of eqcheck
define eco2_register_proof
rm -rf $2 && mkdir -p $2/inputs && \
$(call eco_logic_cells,$(ECO_DIR)/final.v,$2/inputs/eco_logic.v) && \
$(call eco_logic_cells,$(ECO2_NETLIST),$2/inputs/eco2_logic.v) && \
$(ECO2_EDIT) cut $1 $2/inputs/eco_logic.v $2/inputs/eco.v > $2/cut.log 2>&1 && \
$(ECO2_EDIT) cut $1 $2/inputs/eco2_logic.v $2/inputs/netlist.v >> $2/cut.log 2>&1 \
    || { cat $2/cut.log; exit 1; }; \
rm -f $2/inputs/eco_logic.v $2/inputs/eco2_logic.v && \
timeout $(STAGE_TIME) $(SYNTHESIS) ref --top nts --names verilog --threads $(THREADS) \
    $(ECO_EQ_LIBS) --blackbox nts_lane --findings $2/inputs/reference.findings \
    -o $2/inputs/reference.v $(ECO_LANE_PORTS) $2/inputs/eco.v > $2/reference.log 2>&1 \
    || { tail -20 $2/reference.log; exit 1; }; \
( $(call eco2_prove,$2,tools/eqcheck_eco2_registers.yaml) )
endef

ECO2_REGISTER_INPUTS := $(ECO2_NETLIST) $(ECO_DIR)/final.v $(ECO_LANE_PORTS) \
                        tools/eqcheck_eco2_registers.yaml tools/eqcheck_failing.py flow/eco2_netlist.py

.PHONY: eco2-registers eco2-registers-selftest
eco2-registers: $(ECO2_PROOFS)/registers.stamp

$(ECO2_PROOFS)/registers.stamp: $(ECO2_REGISTER_INPUTS)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: nts_eco2 against nts_eco, the changed registers left out"; \
	    $(call eco2_register_proof,$(ECO2_CUTS),$(ECO2_EQ)/registers); \
	    status=$$?; cat $(ECO2_EQ)/registers/cut.log; tail -1 $(ECO2_EQ)/registers/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: nts_eco2 differs from nts_eco (exit $$status)"; exit 1; fi; \
	    $(STAMP) write $@ $^; }

# The same proof with the changed registers left in must fail on one of
# them, since it stops at its first difference. With one left in, it must
# fail on exactly that one.
# $(call eco2_register_selftest,CUTS,CHECK,FOLDER)
define eco2_register_selftest
$(call eco2_register_proof,$1,$3); \
status=$$?; $(ECO2_FAILING) $3/report.json $2; points=$$?; \
if [ $$status -eq 1 ] && [ $$points -eq 0 ]; then \
    echo "equivalence selftest: $(notdir $3) fails as it must (exit $$status)"; \
else \
    echo "equivalence selftest: FAIL $(notdir $3) gave exit $$status"; exit 1; \
fi
endef

ECO2_STALL := $(word 1,$(ECO2_CHANGED))
ECO2_FLAG  := $(word 2,$(ECO2_CHANGED))

eco2-registers-selftest: $(ECO2_REGISTER_INPUTS)
	@$(call eco2_register_selftest,,--within $(foreach register,$(ECO2_CHANGED),'$(register)'),$(ECO2_EQ)/registers-selftest/both_left_in)
	@$(call eco2_register_selftest,--point '$(ECO2_FLAG)/D',--expect '$(ECO2_STALL)',$(ECO2_EQ)/registers-selftest/stall_left_in)
	@$(call eco2_register_selftest,--point '$(ECO2_STALL)/D',--expect '$(ECO2_FLAG)',$(ECO2_EQ)/registers-selftest/flag_left_in)

# ----------------------------------------------------------------------------
# All proofs of ECO 2
# ----------------------------------------------------------------------------
.PHONY: eco2-proofs eco2-proofs-selftest
eco2-proofs: eco2-mapping eco2-equivalence eco2-registers

eco2-proofs-selftest: eco2-merge-selftest eco2-equivalence-selftest eco2-registers-selftest
