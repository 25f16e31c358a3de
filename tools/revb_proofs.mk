# ============================================================================
# revb_proofs.mk : equivalence proofs of revision B
# ============================================================================
# Included by the Makefile after tools/eco3.mk and tools/grade_proofs.mk,
# whose patched RTL, libraries and proof steps it reuses. References are
# written by gatesyn ref and proved by eqcheck.

# ----------------------------------------------------------------------------
# Sources and netlists
# ----------------------------------------------------------------------------
# Revision B's RTL is rtl/ with the files of rtl_b/ in place of their
# namesakes, and ECO 3's is rtl/ with the patched copies of $(ECO3_RTL).
revb_sources = $(foreach file,$1,$(if $(wildcard rtl_b/$(notdir $(file))),rtl_b/$(notdir $(file)),$(file)))
REVB_EQ_LANE_RTL   := $(call revb_sources,$(LANE_RTL))
REVB_EQ_BLOCK_RTL  := $(call revb_sources,$(BLOCK_RTL))
REVB_ECO3_LANE_RTL := $(foreach file,$(LANE_RTL),$(if $(filter $(file),$(ECO3_TOUCHED)),$(ECO3_RTL)/$(notdir $(file)),$(file)))

# The routed netlists, with the stages of their synthesis as hints. Another
# netlist of the same level (its synthesis, say) can be named instead.
REVB_EQ_LANE_DIR      ?= $(FLOW_BUILD)/nts_lane_b
REVB_EQ_BLOCK_DIR     ?= $(FLOW_BUILD)/nts_b
REVB_EQ_LANE_NETLIST  ?= $(REVB_EQ_LANE_DIR)/final.v
REVB_EQ_BLOCK_NETLIST ?= $(REVB_EQ_BLOCK_DIR)/final.v
REVB_EQ_LANE_STAGES   ?= $(REVB_EQ_LANE_DIR)/synth/stages
REVB_EQ_BLOCK_STAGES  ?= $(REVB_EQ_BLOCK_DIR)/synth/stages
REVB_EQ_LANE_LIB      ?= $(REVB_EQ_LANE_DIR)/views/nts_lane_b_SS.lib

# eqcheck refuses a path through a link, so every proof runs in the real
# folder, which make knows as $(REVB_PROOFS).
REVB_PROOFS := build/proofs-b
REVB_EQ     := $(abspath $(shell realpath -m $(REVB_PROOFS)))
REVB_EDIT   := $(PYTHON) tools/revb_reference.py
REVB_TOOLS  := tools/revb_reference.py tools/netlist_ports.py flow/eco2_netlist.py $(SRAM_MODELS)

# The one clock gate cell of the RTL, for the references and the RTL job
REVB_GATE_LIB := $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Levels of the RTL proofs
# ----------------------------------------------------------------------------
# block: the whole block, lanes included, with its 40 macros
# top:   the top alone, with the lanes as black boxes
# lane:  one lane with its five macros
# Each level gives its top, boxes, macros, clocks, unread register bits and
# ECO 3's sources.
REVB_TOP_block    := nts
REVB_TOP_top      := nts
REVB_TOP_lane     := nts_lane
REVB_BOXES_top    := nts_lane
REVB_MACROS_block := 40
REVB_MACROS_top   := 0
REVB_MACROS_lane  := 5
REVB_CLOCKS_block := 'clk', 's_axi_aclk'
REVB_CLOCKS_top   := 'clk', 's_axi_aclk'
REVB_CLOCKS_lane  := 'clk'

REVB_GOLDEN_block := $(ECO3_BLOCK_RTL)
REVB_GOLDEN_top   := $(ECO3_BLOCK_RTL)
REVB_GOLDEN_lane  := $(REVB_ECO3_LANE_RTL)

# A register bit of the top that nothing reads: the round-robin shift drops
# bit 7 of the last grant. Without a reader the mapping drops it and it has
# no partner, so an output of its own reads it in both references.
REVB_UNREAD_block := u_dispatch.last_grant[7]
REVB_UNREAD_top   := u_dispatch.last_grant[7]
REVB_UNREAD_lane  :=

# The macro clk pins of the lane
REVB_LANE_CLOCKS := $(foreach bank,0 1 2 3,g_latent[$(bank)].u_bank.u_ram.clk) u_weight.u_ram.clk

# The failing cases: one register of the top and one of the lane changed,
# named without the flop's cell type
REVB_TOP_CASE     := tests/cases/revb_proof_result_bit.patch
REVB_TOP_CHANGED  := u_collect.result_data[0]:data
REVB_LANE_CASE    := tests/cases/revb_proof_fill_valid.patch
REVB_LANE_CHANGED := u_fill.fill_valid:data

# ----------------------------------------------------------------------------
# Proof steps
# ----------------------------------------------------------------------------
# $(call revb_reference,TOP,SOURCES,OUTPUT[,BLACKBOXES]): the whole of SOURCES
# with the SRAMs and BLACKBOXES as black boxes
define revb_reference
timeout $(STAGE_TIME) $(SYNTHESIS) ref --top $1 --names verilog --ignore-assertions --threads $(THREADS) \
    --lib $(REVB_GATE_LIB) $(foreach box,$4 fakeram7_256x32 fakeram_256x128,--blackbox $(box)) \
    --findings $3.findings -o $3 $2 $(SRAM_MODELS) > $3.log 2>&1 \
    || { tail -20 $3.log; exit 1; }
endef

# Copies of SOURCES below FOLDER/case with PATCH applied
# $(call revb_case,PATCH,SOURCES,FOLDER)
define revb_case
rm -rf $3 && mkdir -p $3/case && cp --parents $2 $3/case/ && \
patch -p1 -s -d $3/case < $1 || { echo "equivalence: $1 does not apply"; exit 1; }
endef

# ECO 3's RTL against revision B's (or CANDIDATE, copies of it) at LEVEL.
# With EDIT cut, the macro clk pins of both move to a new input first, and
# the mapping of revision B's reference to gate cells then drops its SRAM
# gates, which drive nothing after the cut.
# $(call revb_rtl_proof,LEVEL,CANDIDATE,EDIT,FOLDER): exit status of eqcheck
define revb_rtl_proof
rm -rf $4 && mkdir -p $4/inputs && \
$(call revb_reference,$(REVB_TOP_$1),$(REVB_GOLDEN_$1),$4/inputs/eco3.v,$(REVB_BOXES_$1)) && \
$(call revb_reference,$(REVB_TOP_$1),$2,$4/inputs/revb.v,$(REVB_BOXES_$1)) && \
for side in eco3 revb; do \
    $(REVB_EDIT) cut --top $(REVB_TOP_$1) --expect $(REVB_MACROS_$1) \
        $(if $(filter cut,$3),$(if $(filter 0,$(REVB_MACROS_$1)),--keep-clocks),--keep-clocks) \
        $(foreach bit,$(REVB_UNREAD_$1),--probe '$(bit)') $4/inputs/$$side.v $4/inputs/$${side}_edited.v || exit 1; \
done && \
mv $4/inputs/eco3_edited.v $4/inputs/golden.v && \
$(REVB_EDIT) lower --top $(REVB_TOP_$1) --boxes $4/inputs/revb.v.boxes --lib $(REVB_GATE_LIB) \
    $4/inputs/revb_edited.v $4/inputs/candidate.v > $4/lower.log 2>&1 || { cat $4/lower.log; exit 1; }; \
cat $4/lower.log && \
cp $4/inputs/revb.v.boxes $4/inputs/boxes.v && \
rm -f $4/inputs/revb_edited.v && \
sed -e "s|@LIBS@|$(ASAP7_LIBS)|g" -e "s|@THREADS@|$(THREADS)|g" -e "s|@TOP@|$(REVB_TOP_$1)|g" \
    -e "s|@CLOCKS@|$(REVB_CLOCKS_$1)|g" tools/eqcheck_revb_rtl.yaml > $4/job.yaml && \
( cd $4 && timeout $(STAGE_TIME) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 )
endef

# The job of FOLDER again with search: points, which compares every point
# under the pairs of names and lists each that differs, where the verdict's
# own diagnosis may stop at the first difference.
# $(call revb_sweep,FOLDER)
define revb_sweep
cd $1 && sed -e "s|^report_json: .*|report_json: 'points.json'|" job.yaml > points.yaml && \
echo "search: points" >> points.yaml && \
timeout $(STAGE_TIME) $(EQUIVALENCE) --config points.yaml > points.log 2>&1; \
test -s $1/points.json || { echo "equivalence: the sweep of $1 wrote no report"; exit 1; }
endef

# Only exit 0 passes a proof.
# $(call revb_passed,FOLDER,NAME), after the run
define revb_passed
status=$$?; grep -o 'Verdict: .*' $1/run.log | tail -1 | cut -c1-200; \
if [ $$status -ne 0 ]; then echo "equivalence: $2 not proved (exit $$status)"; exit 1; fi; \
echo "equivalence: $2 proved in $$($(PYTHON) -c 'import json,sys; print(round(json.load(open(sys.argv[1]))["resources"]["wall_s"], 1))' $1/report.json) s"
endef

# Only exit 1 with exactly the failing POINTS passes a case. OPTIONS may name
# a sweep, or let the other points stay undecided.
# $(call revb_failed,FOLDER,POINTS,NAME[,OPTIONS]), after the run
define revb_failed
status=$$?; $(REVB_EDIT) points $1/report.json $4 --expect $(foreach point,$2,'$(point)') > $1/points.log; points=$$?; \
head -12 $1/points.log; tail -1 $1/points.log | grep '^revb_reference' ; \
if [ $$status -eq 1 ] && [ $$points -eq 0 ]; then \
    echo "equivalence selftest: $3 fails as it must (exit $$status)"; \
else \
    echo "equivalence selftest: FAIL $3 gave exit $$status"; exit 1; \
fi
endef

# Synthesis of a changed copy of the RTL, with the script of the levels
# $(call revb_synthesis,TOP,SOURCES,SDC,BLACKBOXES,EXTRA_LIBS,FOLDER)
define revb_synthesis
mkdir -p $6/synth && \
SYNTH_TOP=$1 SYNTH_SETTINGS="" SYNTH_SOURCES="$2" SYNTH_DEFINES="" SYNTH_BLACKBOXES="$4" \
SYNTH_EXTRA_LIBS="$5" SYNTH_SDC=$3 SYNTH_NETLIST=$6/synth.v SYNTH_REPORTS=$6/synth \
THREADS=$(THREADS) timeout $(STAGE_TIME) $(SYNTHESIS) tools/synth.tcl > $6/synth.log 2>&1 \
    || { tail -20 $6/synth.log; echo "equivalence: synthesis of the changed RTL failed"; exit 1; }
endef

# The routed NETLIST, without fillers, taps and scan_out and with its clock
# gate clones joined, against the REFERENCE netlist without scan_out.
# PORTS are the sources of the black boxes' ports.
# $(call revb_netlist_case,TOP,NETLIST,REFERENCE,BLACKBOXES,PORTS,JOB,FOLDER): exit status of eqcheck
define revb_netlist_case
rm -rf $7 && mkdir -p $7/inputs && \
$(call eco_logic_cells,$2,$7/inputs/logic.v) && \
$(PYTHON) tools/netlist_ports.py --remove scan_out $7/inputs/logic.v $7/inputs/ports.v && \
$(ECO2_EDIT) merge $7/inputs/ports.v $7/inputs/netlist.v > $7/merge.log 2>&1 \
    || { cat $7/merge.log; exit 1; }; \
$(PYTHON) tools/netlist_ports.py --remove scan_out $3 $7/inputs/changed.v && \
rm -f $7/inputs/logic.v $7/inputs/ports.v && \
timeout $(STAGE_TIME) $(SYNTHESIS) ref --top $1 --names verilog --threads $(THREADS) \
    $(GRADE_EQ_LIBS) $(foreach box,$4,--blackbox $(box)) --findings $7/inputs/reference.findings \
    -o $7/inputs/reference.v $5 $7/inputs/changed.v > $7/reference.log 2>&1 \
    || { tail -20 $7/reference.log; exit 1; }; \
( $(call grade_run,$7,$6) )
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# rtl:      revision B's RTL against ECO 3's, the whole block, at every
#           register, port and macro pin but the 40 macro clk pins, in both
#           modes
# rtl-top:  the same at the top alone, the lanes at their pins
# rtl-lane: the same at one lane, without its five macro clk pins
# lane:     the routed lane against revision B's lane RTL, the SRAMs at their
#           pins, their clk pins included
# block:    the routed top against revision B's top RTL, the lanes at their
#           pins
REVB_RTL_INPUTS := $(ECO3_RTL)/patch.stamp $(ECO3_BLOCK_RTL) $(REVB_EQ_BLOCK_RTL) tools/eqcheck_revb_rtl.yaml $(REVB_TOOLS)

.PHONY: revb-proofs revb-rtl-proof revb-rtl-top-proof revb-rtl-lane-proof revb-lane-proof revb-block-proof
revb-proofs: revb-rtl-proof revb-rtl-top-proof revb-rtl-lane-proof revb-lane-proof revb-block-proof
revb-rtl-proof: $(REVB_PROOFS)/rtl.stamp
revb-rtl-top-proof: $(REVB_PROOFS)/rtl-top.stamp
revb-rtl-lane-proof: $(REVB_PROOFS)/rtl-lane.stamp
revb-lane-proof: $(REVB_PROOFS)/lane.stamp
revb-block-proof: $(REVB_PROOFS)/block.stamp

$(REVB_PROOFS)/rtl.stamp: $(REVB_RTL_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: revision B's RTL against ECO 3's RTL, the block without its 40 macro clk pins"; \
	    $(call revb_rtl_proof,block,$(REVB_EQ_BLOCK_RTL),cut,$(REVB_EQ)/rtl); \
	    $(call revb_passed,$(REVB_EQ)/rtl,revision B's RTL against ECO 3's); \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }

$(REVB_PROOFS)/rtl-top.stamp: $(REVB_RTL_INPUTS)
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: revision B's RTL against ECO 3's RTL, the top with the lanes at their pins"; \
	    $(call revb_rtl_proof,top,$(REVB_EQ_BLOCK_RTL),,$(REVB_EQ)/rtl-top); \
	    $(call revb_passed,$(REVB_EQ)/rtl-top,revision B's top RTL against ECO 3's); \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }

$(REVB_PROOFS)/rtl-lane.stamp: $(REVB_RTL_INPUTS) $(REVB_EQ_LANE_RTL)
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: revision B's RTL against ECO 3's RTL, one lane without its 5 macro clk pins"; \
	    $(call revb_rtl_proof,lane,$(REVB_EQ_LANE_RTL),cut,$(REVB_EQ)/rtl-lane); \
	    $(call revb_passed,$(REVB_EQ)/rtl-lane,revision B's lane RTL against ECO 3's); \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }

$(REVB_PROOFS)/lane.stamp: $(REVB_EQ_LANE_NETLIST) $(REVB_EQ_LANE_RTL) tools/eqcheck_revb_lane.yaml $(REVB_TOOLS)
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: $(REVB_EQ_LANE_NETLIST) against revision B's lane RTL"; \
	    $(call grade_proof,nts_lane,$(REVB_EQ_LANE_RTL),,$(REVB_EQ_LANE_NETLIST),$(REVB_EQ_LANE_STAGES),tools/eqcheck_revb_lane.yaml,$(REVB_EQ)/lane); \
	    $(call revb_passed,$(REVB_EQ)/lane,the lane of revision B); \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }

$(REVB_PROOFS)/block.stamp: $(REVB_EQ_BLOCK_NETLIST) $(REVB_EQ_BLOCK_RTL) tools/eqcheck_revb.yaml $(REVB_TOOLS)
	@mkdir -p $(@D)
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: $(REVB_EQ_BLOCK_NETLIST) against revision B's top RTL"; \
	    $(call grade_proof,nts,$(REVB_EQ_BLOCK_RTL),nts_lane,$(REVB_EQ_BLOCK_NETLIST),$(REVB_EQ_BLOCK_STAGES),tools/eqcheck_revb.yaml,$(REVB_EQ)/block); \
	    $(call revb_passed,$(REVB_EQ)/block,the top of revision B); \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# rtl-uncut:  the lane's RTL proof without the cut must fail at exactly its
#             five macro clk pins. The checker stops deciding once it has a
#             difference, so the other points stay undecided here, and the
#             proof with the cut covers them.
# rtl-top:    the top's RTL proof with one register of the top changed
# rtl-lane:   the lane's RTL proof with one register of the lane changed
# lane-case:  the routed lane against the lane RTL with that register changed
# block-case: the routed top against the top RTL with that register changed
# Each must end NOT-EQUIVALENT at exactly the changed register. The checker
# finds such a difference by a trace from power-up to a port. At the whole
# block with the lanes its trace search gave up (exit 2) in three of five
# runs under load, so the cases run where the trace is short.
#
# A netlist's flop may hold the complement of its RTL partner, so a register
# whose next state differs has no polarity that pairs it, and the checker
# then fails at thousands of points (3081 in the first lane case). Each
# netlist case is therefore decided against the synthesis of the changed RTL,
# whose flops pair by name with one polarity, after that synthesis is proved
# equal to the changed RTL.
.PHONY: revb-proofs-selftest revb-rtl-uncut-selftest revb-rtl-top-selftest revb-rtl-lane-selftest \
        revb-lane-selftest revb-block-selftest
revb-proofs-selftest: revb-rtl-uncut-selftest revb-rtl-top-selftest revb-rtl-lane-selftest \
                      revb-lane-selftest revb-block-selftest

revb-rtl-uncut-selftest: $(REVB_RTL_INPUTS) $(REVB_EQ_LANE_RTL)
	@$(call revb_rtl_proof,lane,$(REVB_EQ_LANE_RTL),,$(REVB_EQ)/rtl-uncut); \
	$(call revb_failed,$(REVB_EQ)/rtl-uncut,$(REVB_LANE_CLOCKS),the lane's RTL with its macro clk pins compared,--undecided)

# $(call revb_rtl_case,LEVEL,SOURCES,PATCH,POINTS,FOLDER)
define revb_rtl_case
$(call revb_case,$3,$2,$5-sources)
@$(call revb_rtl_proof,$1,$(addprefix $5-sources/case/,$2),cut,$5); echo $$? > $5-status
@$(call revb_sweep,$5)
@( exit $$(cat $5-status) ); \
$(call revb_failed,$5,$4,revision B's $1 RTL with $(notdir $3),--sweep $5/points.json --golden $5/inputs/golden.v)
endef

revb-rtl-top-selftest: $(REVB_RTL_INPUTS) $(REVB_TOP_CASE)
	@$(call revb_rtl_case,top,$(REVB_EQ_BLOCK_RTL),$(REVB_TOP_CASE),$(REVB_TOP_CHANGED),$(REVB_EQ)/rtl-top-case)

revb-rtl-lane-selftest: $(REVB_RTL_INPUTS) $(REVB_EQ_LANE_RTL) $(REVB_LANE_CASE)
	@$(call revb_rtl_case,lane,$(REVB_EQ_LANE_RTL),$(REVB_LANE_CASE),$(REVB_LANE_CHANGED),$(REVB_EQ)/rtl-lane-case)

revb-lane-selftest: $(REVB_EQ_LANE_NETLIST) $(REVB_EQ_LANE_RTL) $(REVB_LANE_CASE) tools/synth.tcl constraints/nts_lane_b_func.sdc \
        tools/eqcheck_revb_lane.yaml tools/eqcheck_revb_lane_netlist.yaml $(REVB_TOOLS)
	@$(call revb_case,$(REVB_LANE_CASE),$(REVB_EQ_LANE_RTL),$(REVB_EQ)/lane-case)
	@$(call revb_synthesis,nts_lane,$(addprefix $(REVB_EQ)/lane-case/case/,$(REVB_EQ_LANE_RTL)),constraints/nts_lane_b_func.sdc,,,$(REVB_EQ)/lane-case)
	@$(call grade_proof,nts_lane,$(addprefix $(REVB_EQ)/lane-case/case/,$(REVB_EQ_LANE_RTL)),,$(REVB_EQ)/lane-case/synth.v,$(REVB_EQ)/lane-case/synth/stages,tools/eqcheck_revb_lane.yaml,$(REVB_EQ)/lane-case/synthesis); \
	$(call revb_passed,$(REVB_EQ)/lane-case/synthesis,the synthesis of the changed lane RTL)
	@$(call revb_netlist_case,nts_lane,$(REVB_EQ_LANE_NETLIST),$(REVB_EQ)/lane-case/synth.v,fakeram7_256x32 fakeram_256x128,$(SRAM_MODELS),tools/eqcheck_revb_lane_netlist.yaml,$(REVB_EQ)/lane-case/routed); \
	$(call revb_failed,$(REVB_EQ)/lane-case/routed,$(REVB_LANE_CHANGED),the routed lane against $(notdir $(REVB_LANE_CASE)))

revb-block-selftest: $(REVB_EQ_BLOCK_NETLIST) $(REVB_EQ_BLOCK_RTL) $(REVB_TOP_CASE) $(REVB_EQ_LANE_LIB) tools/synth.tcl \
        constraints/nts_b_func.sdc tools/eqcheck_revb.yaml tools/eqcheck_functional.yaml $(REVB_TOOLS)
	@$(call revb_case,$(REVB_TOP_CASE),$(REVB_EQ_BLOCK_RTL),$(REVB_EQ)/block-case)
	@$(call revb_synthesis,nts,$(addprefix $(REVB_EQ)/block-case/case/,$(REVB_EQ_BLOCK_RTL)),constraints/nts_b_func.sdc,nts_lane,$(REVB_EQ_LANE_LIB),$(REVB_EQ)/block-case)
	@$(call grade_proof,nts,$(addprefix $(REVB_EQ)/block-case/case/,$(REVB_EQ_BLOCK_RTL)),nts_lane,$(REVB_EQ)/block-case/synth.v,$(REVB_EQ)/block-case/synth/stages,tools/eqcheck_revb.yaml,$(REVB_EQ)/block-case/synthesis); \
	$(call revb_passed,$(REVB_EQ)/block-case/synthesis,the synthesis of the changed top RTL)
	@$(call revb_netlist_case,nts,$(REVB_EQ_BLOCK_NETLIST),$(REVB_EQ)/block-case/synth.v,nts_lane,$(call revb_sources,$(ECO_LANE_PORTS)),tools/eqcheck_functional.yaml,$(REVB_EQ)/block-case/routed); \
	$(call revb_failed,$(REVB_EQ)/block-case/routed,$(REVB_TOP_CHANGED),the routed top against $(notdir $(REVB_TOP_CASE)))
