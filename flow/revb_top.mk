# ============================================================================
# revb_top.mk : layout stages of revision B's top
# ============================================================================
# Included by the Makefile after flow/revb.mk. nts_b is the block of revision
# B: ECO 3's function written into the RTL of rtl_b/, on eight routed
# nts_lane_b, with the 1000 MHz floorplan and cells and the result pins on
# the east edge. Its top module keeps the name nts.

BLOCK_B_DIR := $(FLOW_BUILD)/nts_b
BLOCK_B_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/nts_b.json'))['files']))")

# The lane whose views the top reads. Floorplan and placement trials can run
# on the released lane (REVB_LANE=nts_lane), whose ports, outline and pins are
# the same, before revision B's lane is routed.
REVB_LANE       ?= nts_lane_b
REVB_LANE_DIR   := $(FLOW_BUILD)/$(REVB_LANE)
REVB_LANE_VIEW  := $(REVB_LANE_DIR)/views/$(REVB_LANE)
REVB_LANE_VIEWS := $(REVB_LANE_VIEW).lef $(foreach corner,SS TT FF,$(REVB_LANE_VIEW)_$(corner).lib)

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
TOP_nts_b        := nts
BLOCK_LEFS_nts_b := $(REVB_LANE_VIEW).lef
BLOCK_LIBS_nts_b := $(REVB_LANE_VIEW)_CORNER.lib
BLOCK_GDS_nts_b  := $(REVB_LANE_DIR)/final.gds
LANE_CLOCK_nts_b := $(REVB_LANE_VIEW)_clock_SS.txt

# The level's stage files source the block's, which each stage also depends
# on. The top reads the routed lane's views, its tree allows for the lane's
# own insertion delay, and its GDS takes in the lane's.
$(BLOCK_B_DIR)/power.stamp: flow/power_nts.tcl
$(BLOCK_B_DIR)/cts.stamp: flow/cts_nts.tcl $(LANE_CLOCK_nts_b)
$(BLOCK_B_DIR)/floorplan.stamp: $(REVB_LANE_VIEWS)
$(BLOCK_B_DIR)/final.stamp: $(BLOCK_GDS_nts_b)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: flow-block-b-placed flow-block-b
flow-block-b-placed: $(BLOCK_B_DIR)/detail_place.stamp
flow-block-b: $(BLOCK_B_DIR)/final.stamp

# Constraints in both modes, macros and supplies, then the floorplan rules
.PHONY: flow-block-b-checks
flow-block-b-checks: $(BLOCK_B_DIR)/detail_place.stamp flow/checks.tcl flow/check_floorplan.py
	$(call run_checks,nts_b,detail_place)

# The floorplan check must refuse revision B's top where no spare cluster
# holds the near mix, here with the cluster at the queue one scan flop short.
.PHONY: flow-block-b-check-selftest
flow-block-b-check-selftest:
	@mkdir -p $(FLOW_BUILD)
	@if $(PYTHON) flow/check_floorplan.py --settings flow/settings/nts_b.toml \
	        --def tests/cases/floorplan_spare_near_short.def > $(FLOW_BUILD)/check_selftest_near.log 2>&1; then \
	    echo "flow: the floorplan check passed tests/cases/floorplan_spare_near_short.def"; exit 1; \
	elif ! grep -q "no spare cluster holds the near mix" $(FLOW_BUILD)/check_selftest_near.log; then \
	    echo "flow: the floorplan check failed on the short near cluster without its message"; exit 1; \
	else \
	    grep "FAIL.*spare" $(FLOW_BUILD)/check_selftest_near.log; \
	    echo "flow: the floorplan check failed as it must on tests/cases/floorplan_spare_near_short.def"; \
	fi

# ----------------------------------------------------------------------------
# Sign-off of the top
# ----------------------------------------------------------------------------
# The top's run reads the lane's report, so the lane runs first. The feed
# points of the configuration must match the top's grid as built.
.PHONY: signoff-b
signoff-b: signoff-lane-b flow-block-b
	$(PYTHON) flow/bump_sources.py $(BLOCK_B_DIR)/final.def --check signoff/nts_b.toml
	signoff run signoff/nts_b.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_b

# ----------------------------------------------------------------------------
# Pictures of the top
# ----------------------------------------------------------------------------
.PHONY: flow-b-pictures
flow-b-pictures: $(BLOCK_B_DIR)/final.stamp flow/picture.tcl
	@mkdir -p doc/images
	$(call draw,$(BLOCK_B_DIR)/final.def,doc/images/nts_b_routed.png,$(BLOCK_LEFS_nts_b),780,,M1 M2 M3 M4 M5 M6 M7)
