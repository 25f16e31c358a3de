# ============================================================================
# grade_proofs.mk : eqcheck proofs of the 1100 MHz grade
# ============================================================================
# Included by the Makefile after tools/grade.mk and tools/eco2.mk, whose
# grade RTL, filler filter and clock gate join it reuses. The reference is
# written by gatesyn ref from the grade's RTL copies, and each level's
# netlist is proved against it register by register.

GRADE_EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
                     INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                     --lib $(ASAP7_LIBS)/asap7sc7p5t_$(family)))

# eqcheck refuses a path through a link, so it runs in the real folders,
# which make knows as $(LANE_G_DIR)/equivalence and $(BLOCK_G_DIR)/equivalence.
GRADE_LANE_EQ  := $(abspath $(shell realpath -m $(LANE_G_DIR)))/equivalence
GRADE_BLOCK_EQ := $(abspath $(shell realpath -m $(BLOCK_G_DIR)))/equivalence

GRADE_LANE_NETLIST  ?= $(LANE_G_DIR)/final.v
GRADE_BLOCK_NETLIST ?= $(BLOCK_G_DIR)/final.v

# The registers whose next state ECO 2 changes. A patch of the grade's own
# would add its registers here.
GRADE_CHANGED ?= $(ECO2_CHANGED)

# The lane proof against this mutant of the grade's RTL must fail
GRADE_LANE_MUTANT ?= lane100_need_high

GRADE_PROOF_TOOLS := $(SRAM_MODELS) tools/netlist_ports.py tools/eqcheck_failing.py flow/eco2_netlist.py

# ----------------------------------------------------------------------------
# Proof steps
# ----------------------------------------------------------------------------
# $(call grade_run,FOLDER,JOB): exit status of eqcheck in FOLDER
grade_run = sed -e "s|@LIBS@|$(ASAP7_LIBS)|g" -e "s|@THREADS@|$(THREADS)|g" $2 > $1/job.yaml && \
    cd $1 && timeout $(STAGE_TIME) $(EQUIVALENCE) --config job.yaml > run.log 2>&1

# The reference is the RTL without scan_out, with the SRAMs and any other
# named module as black boxes. The netlist loses fillers, taps and scan_out,
# and the router's clones of a clock gate are joined into the gate.
# $(call grade_proof,TOP,SOURCES,BLACKBOXES,NETLIST,STAGES,JOB,FOLDER): exit status of eqcheck
define grade_proof
rm -rf $7 && mkdir -p $7/inputs && \
timeout $(STAGE_TIME) $(SYNTHESIS) ref --top $1 --names verilog --ignore-assertions --threads $(THREADS) \
    $(GRADE_EQ_LIBS) $(foreach box,$3 fakeram7_256x32 fakeram_256x128,--blackbox $(box)) \
    --remove-port scan_out --findings $7/inputs/reference.findings -o $7/inputs/reference.v \
    $2 $(SRAM_MODELS) > $7/reference.log 2>&1 \
    || { tail -20 $7/reference.log; exit 1; }; \
$(call eco_logic_cells,$4,$7/inputs/logic.v) && \
$(PYTHON) tools/netlist_ports.py --remove scan_out $7/inputs/logic.v $7/inputs/ports.v && \
$(ECO2_EDIT) merge $7/inputs/ports.v $7/inputs/netlist.v > $7/merge.log 2>&1 \
    || { cat $7/merge.log; exit 1; }; \
rm -f $7/inputs/logic.v $7/inputs/ports.v && \
cp -r $5 $7/inputs/stages && \
for stage in $7/inputs/stages/*.v; do cat $7/inputs/reference.v.boxes >> $$stage; done && \
( $(call grade_run,$7,$6) )
endef

# $(call grade_verdict,NAME,FOLDER)
define grade_verdict
status=$$?; grep -o 'Verdict: .*' $2/run.log | tail -1 | cut -c1-160; \
if [ $$status -ne 0 ]; then echo "equivalence: $1 not proved (exit $$status)"; exit 1; fi; \
echo "equivalence: $1 proved equal to the grade's RTL"
endef

# ----------------------------------------------------------------------------
# Stitched lane, sized for CI
# ----------------------------------------------------------------------------
# The lane after scan stitching, ahead of the clock tree and any repair.
.PHONY: grade-lane-stitched
grade-lane-stitched: $(LANE_G_DIR)/equivalence/stitched.stamp

$(LANE_G_DIR)/equivalence/stitched.stamp: $(LANE_G_DIR)/scan_stitch.v $(LANE_G_DIR)/synth.stamp \
        $(GRADE_LANE_RTL) tools/eqcheck_grade_lane.yaml $(GRADE_PROOF_TOOLS)
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: nts_lane_1100 stitched against the grade's RTL"; \
	    $(call grade_proof,nts_lane,$(GRADE_LANE_RTL),,$(LANE_G_DIR)/scan_stitch.v,$(LANE_G_DIR)/synth/stages,tools/eqcheck_grade_lane.yaml,$(GRADE_LANE_EQ)/stitched); \
	    $(call grade_verdict,nts_lane_1100 stitched,$(GRADE_LANE_EQ)/stitched); \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }

# ----------------------------------------------------------------------------
# Routed levels
# ----------------------------------------------------------------------------
.PHONY: grade-proofs grade-lane-equivalence grade-block-equivalence
grade-proofs: grade-lane-equivalence grade-block-equivalence
grade-lane-equivalence: $(LANE_G_DIR)/equivalence/routed.stamp
grade-block-equivalence: $(BLOCK_G_DIR)/equivalence/routed.stamp

$(LANE_G_DIR)/equivalence/routed.stamp: $(GRADE_LANE_NETLIST) $(LANE_G_DIR)/synth.stamp \
        $(GRADE_LANE_RTL) tools/eqcheck_grade_lane.yaml $(GRADE_PROOF_TOOLS)
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: nts_lane_1100 routed against the grade's RTL"; \
	    $(call grade_proof,nts_lane,$(GRADE_LANE_RTL),,$(GRADE_LANE_NETLIST),$(LANE_G_DIR)/synth/stages,tools/eqcheck_grade_lane.yaml,$(GRADE_LANE_EQ)/routed); \
	    $(call grade_verdict,nts_lane_1100 routed,$(GRADE_LANE_EQ)/routed); \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }

# The top with the lanes at their pins
$(BLOCK_G_DIR)/equivalence/routed.stamp: $(GRADE_BLOCK_NETLIST) $(BLOCK_G_DIR)/synth.stamp \
        $(GRADE_BLOCK_RTL) tools/eqcheck_grade.yaml $(GRADE_PROOF_TOOLS)
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: nts_1100 routed against the grade's RTL"; \
	    $(call grade_proof,nts,$(GRADE_BLOCK_RTL),nts_lane,$(GRADE_BLOCK_NETLIST),$(BLOCK_G_DIR)/synth/stages,tools/eqcheck_grade.yaml,$(GRADE_BLOCK_EQ)/routed); \
	    $(call grade_verdict,nts_1100 routed,$(GRADE_BLOCK_EQ)/routed); \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }

# ----------------------------------------------------------------------------
# Proofs that must fail
# ----------------------------------------------------------------------------
# The routed lane against a mutant of the grade's RTL that changes when a
# lane asks for its next query must fail. The routed top against the
# released function must fail on exactly the registers that ECO 2 changes.
# That case is decided against the released RTL's synthesized netlist, which
# eco2-released proves equal to the released RTL, because against the RTL
# itself it ends INCONCLUSIVE when the trace search runs short
# (tools/eco2.mk). Only exit 1 passes either case.
GRADE_MUTANT_RTL := $(GRADE_LANE_EQ)/mutant-rtl

.PHONY: grade-proofs-selftest grade-lane-selftest grade-block-selftest
grade-proofs-selftest: grade-lane-selftest grade-block-selftest

grade-lane-selftest: $(GRADE_LANE_NETLIST) $(LANE_G_DIR)/synth.stamp $(GRADE_LANE_RTL) \
        $(MUTANT_CASES)/$(GRADE_LANE_MUTANT).patch tools/eqcheck_grade_lane.yaml $(GRADE_PROOF_TOOLS)
	@rm -rf $(GRADE_MUTANT_RTL) && mkdir -p $(GRADE_MUTANT_RTL)/rtl
	@cp $(GRADE_LANE_RTL) $(GRADE_MUTANT_RTL)/rtl/
	@patch -p1 -s -d $(GRADE_MUTANT_RTL) < $(MUTANT_CASES)/$(GRADE_LANE_MUTANT).patch \
	    || { echo "equivalence selftest: $(GRADE_LANE_MUTANT) does not apply"; exit 1; }
	@$(call grade_proof,nts_lane,$(patsubst $(GRADE_RTL)/%,$(GRADE_MUTANT_RTL)/rtl/%,$(GRADE_LANE_RTL)),,$(GRADE_LANE_NETLIST),$(LANE_G_DIR)/synth/stages,tools/eqcheck_grade_lane.yaml,$(GRADE_LANE_EQ)/selftest); \
	status=$$?; grep -o 'Verdict: .*' $(GRADE_LANE_EQ)/selftest/run.log | tail -1 | cut -c1-160; \
	if [ $$status -eq 1 ]; then echo "equivalence selftest: nts_lane_1100 against $(GRADE_LANE_MUTANT) fails as it must"; \
	else echo "equivalence selftest: FAIL nts_lane_1100 against $(GRADE_LANE_MUTANT) gave exit $$status"; exit 1; fi

grade-block-selftest: $(GRADE_BLOCK_NETLIST) $(ECO2_PROOFS)/released.stamp tools/eqcheck_functional.yaml \
        $(GRADE_PROOF_TOOLS)
	@$(call eco2_released_case,$(GRADE_BLOCK_NETLIST),$(GRADE_BLOCK_EQ)/selftest,--expect $(foreach register,$(GRADE_CHANGED),'$(register)'),nts_1100 against the released function)
