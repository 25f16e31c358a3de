# ============================================================================
# Makefile : build, test and sign-off of Ashburton-NTS
# ============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

# Kit and flow locations of this machine, where the environment lacks them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

include tools/tools.mk
include tools/sim.mk
include tools/proofs.mk
include flow/flow.mk
include flow/eco.mk
include flow/eco2.mk
include flow/grade.mk
include flow/eco3.mk
include tools/eco.mk
include tools/eco2.mk
include tools/grade.mk
include tools/grade_proofs.mk
include tools/eco3.mk
include flow/revb.mk
include flow/revb_top.mk
include tools/revb.mk
include tools/revb_top.mk
include tools/revb_proofs.mk
include flow/views.mk
include checks/checks.mk
include tools/checks.mk
include tools/revb_power.mk

CI_BUILD := build/ci

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# The lock, design.json, every bench run, coverage and the mutants, by the sign-off
# command. The lane is tested where it stands, by the block's bench. The bench
# also runs on ECO 2's patched RTL at ECO 2's behaviour, on the 1100 MHz
# grade's RTL at its clocks, on ECO 3's RTL at ECO 3's behaviour at both
# grades' clocks, and on revision B, with its mutants.
.PHONY: function
function: eco2-rtl grade-rtl eco3-rtl
	@mkdir -p $(CI_BUILD)
	signoff run signoff/nts.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/nts-function
	signoff run signoff/nts_lane.toml --only lock,design --out $(CI_BUILD)/nts_lane-function
	signoff run signoff/nts_eco2.toml --only design,bench,coverage --out $(CI_BUILD)/nts_eco2-function
	signoff run signoff/nts_1100.toml --only lock,design,bench,coverage --out $(CI_BUILD)/nts_1100-function
	signoff run signoff/nts_lane_1100.toml --only lock,design --out $(CI_BUILD)/nts_lane_1100-function
	signoff run signoff/nts_eco3.toml --only design,bench,coverage --out $(CI_BUILD)/nts_eco3-function
	signoff run signoff/nts_1100_eco3.toml --only design,bench,coverage --out $(CI_BUILD)/nts_1100_eco3-function
	signoff run signoff/nts_b.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/revb-function
	signoff run signoff/nts_lane_b.toml --only lock,design --out $(CI_BUILD)/revb-lane-function

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# Constraints and taps of each level before routing. Every level that CI
# places is judged on its DEF from after scan stitching: the lanes of both
# grades and of revision B on their stitched DEF, the 1000 MHz block on its
# detailed placement. The 1100 MHz block and revision B's block, which CI
# does not place, are judged on their synthesized netlist.
.PHONY: early
early: $(LANE_DIR)/scan_stitch.stamp $(BLOCK_DIR)/detail_place.stamp $(LANE_G_DIR)/scan_stitch.stamp $(BLOCK_G_DIR)/synth.stamp \
       $(LANE_B_DIR)/scan_stitch.stamp $(BLOCK_B_DIR)/synth.stamp
	@mkdir -p $(CI_BUILD)
	signoff run signoff/nts_lane.toml --early $(LANE_DIR)/scan_stitch.def --out $(CI_BUILD)/nts_lane-early
	signoff run signoff/nts.toml --early $(BLOCK_DIR)/detail_place.def --out $(CI_BUILD)/nts-early
	signoff run signoff/nts_lane_1100.toml --early $(LANE_G_DIR)/scan_stitch.def --out $(CI_BUILD)/nts_lane_1100-early
	signoff run signoff/nts_1100.toml --early $(BLOCK_G_DIR)/synth.v --out $(CI_BUILD)/nts_1100-early
	signoff run signoff/nts_lane_b.toml --early $(LANE_B_DIR)/scan_stitch.def --out $(CI_BUILD)/revb-lane-early
	signoff run signoff/nts_b.toml --early $(BLOCK_B_DIR)/synth.v --out $(CI_BUILD)/revb-early

# ----------------------------------------------------------------------------
# Four-state check
# ----------------------------------------------------------------------------
# The x-check bench runs on revision B's RTL too. The own checks of every
# revision call xcheck with their RTL on the command line, and then run it
# alone.
ifneq ($(origin SIM_RTL),command line)
xcheck: xcheck-b
endif

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The SRAM content checks run in the simulator's own builds at ECO 3's
# behaviour and on revision B, and their self-test must see them fail. The
# self-tests of ECO 3's short-run check and of revision B's two gate checks
# need no layout.
.PHONY: test
test: model-test cases-check checks-selftest-files checks-selftest-1100-files flow-eco-selftest function flow-ci \
      grade-lane-stitched early xcheck xcheck-b-selftest sim-eco3-sram sim-b-sram sim-b-sram-selftest \
      eco3-runs-selftest flow-lane-b-check-selftest checks-sram-gates-selftest
