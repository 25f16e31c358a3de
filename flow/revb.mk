# ============================================================================
# revb.mk : layout stages of revision B's lane
# ============================================================================
# Included by the Makefile after flow/eco3.mk. nts_lane_b is the lane with
# each SRAM's clock gated by its accesses, built from synthesis in the
# 1000 MHz lane's outline, macro places and pins. Its top module keeps the
# name nts_lane.

LANE_B_DIR := $(FLOW_BUILD)/nts_lane_b
LANE_B_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/nts_lane_b.json'))['files']))")

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
TOP_nts_lane_b        := nts_lane
BLOCK_LEFS_nts_lane_b :=
BLOCK_LIBS_nts_lane_b :=
BLOCK_GDS_nts_lane_b  :=
LANE_B_VIEWS          := $(LANE_B_DIR)/views/nts_lane_b.lef \
                         $(foreach corner,SS TT FF,$(LANE_B_DIR)/views/nts_lane_b_$(corner).lib) \
                         $(LANE_B_DIR)/views/nts_lane_b_clock_SS.txt

# The supply grid is the released lane's, and the stage also depends on it.
$(LANE_B_DIR)/power.stamp: flow/power_nts_lane.tcl

# ----------------------------------------------------------------------------
# Views of the routed lane for revision B's top
# ----------------------------------------------------------------------------
# One session for each corner, from constraints without driving cells.
$(LANE_B_DIR)/views/nts_lane_b.lef: $(LANE_B_DIR)/views.stamp ;
$(LANE_B_DIR)/views/nts_lane_b_%.lib: $(LANE_B_DIR)/views.stamp ;
$(LANE_B_DIR)/views/nts_lane_b_clock_%.txt: $(LANE_B_DIR)/views.stamp ;

$(LANE_B_DIR)/views.stamp: $(LANE_B_DIR)/final.odb flow/views.tcl flow/views_sdc.py flow/common.tcl $(FLOW_HOOKS) \
        $(LANE_B_DIR)/settings.tcl constraints/nts_lane_b_func.sdc constraints/nts_lane_b_common.sdc
	@mkdir -p $(LANE_B_DIR)/views
	@$(STAMP) check $@ $^ || { \
	    $(PYTHON) flow/views_sdc.py constraints/nts_lane_b_func.sdc $(LANE_B_DIR)/views/nts_lane_b_views.sdc && \
	    for corner in SS TT FF; do \
	        echo "flow: nts_lane_b views at $$corner"; \
	        $(call router_env,nts_lane_b,$(LANE_B_DIR)/views/nts_lane_b_views.sdc) FLOW_CORNER=$$corner \
	            timeout $(STAGE_TIME) $(ROUTER) flow/views.tcl > $(LANE_B_DIR)/views/$$corner.log 2>&1 \
	            || { tail -20 $(LANE_B_DIR)/views/$$corner.log; exit 1; }; \
	    done && $(STAMP) write $@ $^; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: flow-lane-b flow-lane-b-placed
flow-lane-b-placed: $(LANE_B_DIR)/detail_place.stamp
flow-lane-b: $(LANE_B_DIR)/final.stamp $(LANE_B_DIR)/views.stamp

# ----------------------------------------------------------------------------
# Checks of the lane
# ----------------------------------------------------------------------------
# Constraints in both modes, macros, supplies and the floorplan rules after
# stitching, as for the released lane, then the SRAM clock gates on the
# routed lane, where the clock step has placed them.
# $(call clock_gate_check,DEF[,OPTIONS])
clock_gate_check = $(PYTHON) flow/check_clock_gates.py --settings flow/settings/nts_lane_b.toml --def $1 $2

.PHONY: flow-lane-b-checks
flow-lane-b-checks: $(LANE_B_DIR)/scan_stitch.stamp $(LANE_B_DIR)/final.stamp flow/checks.tcl \
        flow/check_floorplan.py flow/check_clock_gates.py
	$(call run_checks,nts_lane_b,scan_stitch)
	$(call clock_gate_check,$(LANE_B_DIR)/final.def)

# Revision B's top holds no SRAM of its own, so the rules are checked inside
# the DEF of the lane that its eight lane instances are.
.PHONY: flow-block-b-clock-gates
flow-block-b-clock-gates: $(FLOW_BUILD)/nts_b/final.stamp $(LANE_B_DIR)/final.stamp flow/check_clock_gates.py
	$(call clock_gate_check,$(FLOW_BUILD)/nts_b/final.def,--block nts_lane=$(LANE_B_DIR)/final.def)

# The gate check must fail on a lane with an SRAM pin on an ungated tap and on
# one with a gate moved away from its pin, also where a top names the lane,
# and pass the same cut of the routed lane as built.
# $(call clock_gate_selftest,NAME,DEF,TEXT[,OPTIONS])
define clock_gate_selftest
@if $(call clock_gate_check,$2,$4) > $(FLOW_BUILD)/clock_gate_selftest_$1.log 2>&1; then \
    echo "flow: the clock gate check passed $(strip $2 $4)"; exit 1; \
else \
    grep -q "$3" $(FLOW_BUILD)/clock_gate_selftest_$1.log \
        || { echo "flow: the clock gate check failed on $(strip $2 $4) without '$3'"; exit 1; }; \
    grep "FAIL" $(FLOW_BUILD)/clock_gate_selftest_$1.log; \
    echo "flow: the clock gate check failed as it must on $(strip $2 $4)"; \
fi
endef

GATE_CASES := tests/cases/clock_gates

.PHONY: flow-lane-b-check-selftest
flow-lane-b-check-selftest: flow/check_clock_gates.py
	@mkdir -p $(FLOW_BUILD)
	$(call clock_gate_selftest,ungated,$(GATE_CASES)_ungated_tap.def,\
	    SRAM g_latent\[2\].u_bank.u_ram has its clk pin on an ungated tap)
	$(call clock_gate_selftest,far,$(GATE_CASES)_gate_far.def,gate u_weight.u_gate.u_icg stands 35.0 um)
	$(call clock_gate_selftest,block,tests/cases/slvt_block.def,on an ungated tap,\
	    --block nts_lane=$(GATE_CASES)_ungated_tap.def)
	@$(call clock_gate_check,$(GATE_CASES)_lane.def) > $(FLOW_BUILD)/clock_gate_selftest_lane.log 2>&1 \
	    || { cat $(FLOW_BUILD)/clock_gate_selftest_lane.log; echo "flow: the clock gate check failed on $(GATE_CASES)_lane.def"; exit 1; }
	@tail -1 $(FLOW_BUILD)/clock_gate_selftest_lane.log; echo "flow: the clock gate check passed $(GATE_CASES)_lane.def, as it must"

# ----------------------------------------------------------------------------
# SRAM clocks and enables
# ----------------------------------------------------------------------------
# Clock arrival at each SRAM gate and SRAM pin against the registers' mean,
# the gates' enable checks, and setup and hold at the SRAM inputs, for the
# released lane and revision B's.
# $(call sram_clocks,LEVEL,STAGE)
define sram_clocks
@echo "flow: $1 SRAM clocks after $2"
@mkdir -p $(FLOW_BUILD)/$1/reports
@$(call router_env,$1,constraints/$1_func.sdc) SRAM_STAGE=$2 timeout $(STAGE_TIME) \
    $(ROUTER) flow/sram_clocks.tcl > $(FLOW_BUILD)/$1/reports/sram_clocks_$2.log 2>&1 \
    || { tail -20 $(FLOW_BUILD)/$1/reports/sram_clocks_$2.log; exit 1; }
@cat $(FLOW_BUILD)/$1/reports/sram_clocks_$2.txt
endef

.PHONY: flow-lane-b-sram-clocks-placed flow-lane-b-sram-clocks
flow-lane-b-sram-clocks-placed: $(LANE_DIR)/detail_place.stamp $(LANE_B_DIR)/detail_place.stamp flow/sram_clocks.tcl
	$(call sram_clocks,nts_lane,detail_place)
	$(call sram_clocks,nts_lane_b,detail_place)

flow-lane-b-sram-clocks: $(LANE_DIR)/final.stamp $(LANE_B_DIR)/final.stamp flow/sram_clocks.tcl
	$(call sram_clocks,nts_lane_b,cts)
	$(call sram_clocks,nts_lane,final)
	$(call sram_clocks,nts_lane_b,final)

# ----------------------------------------------------------------------------
# Sign-off of the lane
# ----------------------------------------------------------------------------
# Revision B's top reads the lane's report, so the lane runs first.
.PHONY: signoff-lane-b
signoff-lane-b: flow-lane-b
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/nts_lane_b.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_lane_b

# ----------------------------------------------------------------------------
# Pictures of the lane
# ----------------------------------------------------------------------------
# The routed lane by openroad, and by KLayout with the five SRAM gates, their
# buffers and their clock wires marked.
.PHONY: flow-lane-b-pictures
flow-lane-b-pictures: $(LANE_B_DIR)/final.stamp flow/picture.tcl flow/gate_picture.py
	@mkdir -p doc/images
	$(call draw,$(LANE_B_DIR)/final.def,doc/images/nts_lane_b_routed.png,,520,,M1 M2 M3 M4 M5)
	$(PYTHON) flow/gate_picture.py --def $(LANE_B_DIR)/final.def --width 800 --output doc/images/nts_lane_b_gates.png
