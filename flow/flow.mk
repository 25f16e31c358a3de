# ============================================================================
# flow.mk : layout stages of both levels, from floorplan to GDS
# ============================================================================
# The Makefile includes tools/tools.mk first, which names the tools, then this
# file. Every stage runs from the repository root and writes below
# $(FLOW_BUILD)/LEVEL. A stage runs again only when the content of one of its
# inputs changes (flow/stamp.py).

FLOW_BUILD  ?= build/flow
THREADS     ?= 8
STAGE_TIME  ?= 3600
PYTHON      ?= python3
STAMP       := $(PYTHON) flow/stamp.py

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
LANE_RTL     ?= rtl/nts_pkg.sv $(sort $(wildcard rtl/nts_lane*.sv)) \
                rtl/nts_sram_latent.sv rtl/nts_sram_weight.sv rtl/nts_clock_gate.sv
BLOCK_RTL    ?= rtl/nts_pkg.sv $(filter-out rtl/nts_pkg.sv,$(sort $(wildcard rtl/nts*.sv)))
LANE_DEFINES ?=

SPINE_WEST  ?= 0 85 140 155

LANE_DIR    := $(FLOW_BUILD)/nts_lane
BLOCK_DIR   := $(FLOW_BUILD)/nts
LANE_VIEWS  := $(LANE_DIR)/views/nts_lane.lef \
               $(foreach corner,SS TT FF,$(LANE_DIR)/views/nts_lane_$(corner).lib)

# Hardened blocks that each level reads, as LEF and as Liberty by corner
BLOCK_LEFS_nts_lane :=
BLOCK_LIBS_nts_lane :=
BLOCK_LEFS_nts      := $(LANE_DIR)/views/nts_lane.lef
BLOCK_LIBS_nts      := $(LANE_DIR)/views/nts_lane_CORNER.lib
BLOCK_GDS_nts_lane  :=
BLOCK_GDS_nts       := $(LANE_DIR)/final.gds

FLOW_COMMON = flow/common.tcl $(FLOW_HOOKS) $(FLOW_BUILD)/%/settings.tcl constraints/%_func.sdc constraints/%_common.sdc

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call router_env,LEVEL,SDC)
# A level whose top module has another name (a speed grade) sets TOP_LEVEL,
# and a block on another build of the lane sets LANE_CLOCK_LEVEL.
router_env = FLOW_LEVEL=$1 FLOW_TOP=$(or $(TOP_$1),$1) FLOW_DIR=$(FLOW_BUILD)/$1 THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
             FLOW_SETTINGS=flow/settings/$1.toml FLOW_NETLIST=$(FLOW_BUILD)/$1/synth.v \
             FLOW_SDC=$2 FLOW_BLOCK_LEFS="$(BLOCK_LEFS_$1)" FLOW_BLOCK_LIBS="$(BLOCK_LIBS_$1)" \
             FLOW_BLOCK_GDS="$(BLOCK_GDS_$1)" FLOW_LANE_CLOCK=$(or $(LANE_CLOCK_$1),$(LANE_DIR)/views/nts_lane_clock_SS.txt)

# The optional third argument is a command that runs after the router session
# and before the stamp is written.
# $(call run_stage,STAGE,LEVEL[,COMMAND])
define run_stage
@$(STAMP) check $@ $^ || { \
    echo "flow: $2 $1"; \
    $(call router_env,$2,constraints/$2_func.sdc) timeout $(STAGE_TIME) \
        $(ROUTER) flow/$1.tcl > $(@D)/$1.log 2>&1 \
        || { tail -20 $(@D)/$1.log; echo "flow: $2 $1 failed, see $(@D)/$1.log"; exit 1; }; \
    $(if $3,$3 || exit 1;) \
    $(STAMP) write $@ $^; }
endef

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------
# KLayout merges the final DEF with the kit's cell layouts and those of the
# hardened blocks. The SRAMs have no layout in the kit and stay empty cells.
ASAP7      := $(FLOW_HOME)/platforms/asap7
CELL_LEFS  := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
              $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeram_256x128.lef
CELL_GDS   := $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds

# A level with its own cell sets names them as CELL_LEFS_LEVEL and
# CELL_GDS_LEVEL.
# $(call merge_gds,LEVEL,DIR,SETTINGS)
define merge_gds
{ echo "flow: $1 GDS merge"; \
  timeout $(STAGE_TIME) $(PYTHON) flow/merge_gds.py $2/final.def $2/final.gds \
    --technology $(ASAP7)/KLayout/asap7.lyt --settings $3 \
    $(foreach lef,$(or $(CELL_LEFS_$1),$(CELL_LEFS)) $(BLOCK_LEFS_$1),--lef $(lef)) \
    $(foreach gds,$(or $(CELL_GDS_$1),$(CELL_GDS)) $(BLOCK_GDS_$1),--gds $(gds)) > $2/merge_gds.log 2>&1 \
  || { tail -20 $2/merge_gds.log; echo "flow: $1 GDS merge failed, see $2/merge_gds.log"; false; }; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
FLOW_STAGES := floorplan taps power scan_swap global_place spares scan_stitch place detail_place \
               cts route final

.PRECIOUS: $(foreach stage,$(FLOW_STAGES) synth,$(FLOW_BUILD)/%/$(stage).stamp) \
           $(foreach stage,$(FLOW_STAGES),$(FLOW_BUILD)/%/$(stage).odb) \
           $(FLOW_BUILD)/%/settings.tcl $(FLOW_BUILD)/%/synth.v \
           $(FLOW_BUILD)/%/scan_stitch.v $(FLOW_BUILD)/%/detail_place.def \
           $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.gds $(FLOW_BUILD)/%/final.v

$(FLOW_BUILD)/%/settings.tcl: flow/settings/%.toml flow/settings.py
	@mkdir -p $(@D)
	$(PYTHON) flow/settings.py $< $@

$(FLOW_BUILD)/%/floorplan.stamp: $(FLOW_BUILD)/%/synth.v flow/floorplan.tcl flow/floorplan.py $(FLOW_COMMON)
	$(call run_stage,floorplan,$*)

$(FLOW_BUILD)/%/taps.stamp: $(FLOW_BUILD)/%/floorplan.odb flow/taps.tcl $(FLOW_COMMON)
	$(call run_stage,taps,$*)

$(FLOW_BUILD)/%/power.stamp: $(FLOW_BUILD)/%/taps.odb flow/power.tcl flow/power_%.tcl $(FLOW_COMMON)
	$(call run_stage,power,$*)

$(FLOW_BUILD)/%/scan_swap.stamp: $(FLOW_BUILD)/%/power.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap,$*)

$(FLOW_BUILD)/%/global_place.stamp: $(FLOW_BUILD)/%/scan_swap.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call run_stage,global_place,$*)

$(FLOW_BUILD)/%/spares.stamp: $(FLOW_BUILD)/%/global_place.odb flow/spares.tcl flow/spare_cells.py \
        flow/check_floorplan.py $(FLOW_COMMON)
	$(call run_stage,spares,$*)

$(FLOW_BUILD)/%/scan_stitch.stamp: $(FLOW_BUILD)/%/spares.odb flow/scan_stitch.tcl flow/scan_chains.py $(FLOW_COMMON)
	$(call run_stage,scan_stitch,$*)

$(FLOW_BUILD)/%/place.stamp: $(FLOW_BUILD)/%/scan_stitch.odb flow/place.tcl $(FLOW_COMMON)
	$(call run_stage,place,$*)

$(FLOW_BUILD)/%/detail_place.stamp: $(FLOW_BUILD)/%/place.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call run_stage,detail_place,$*)

$(FLOW_BUILD)/%/cts.stamp: $(FLOW_BUILD)/%/detail_place.odb flow/cts.tcl flow/cts_%.tcl $(FLOW_COMMON)
	$(call run_stage,cts,$*)

$(FLOW_BUILD)/%/route.stamp: $(FLOW_BUILD)/%/cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call run_stage,route,$*)

$(FLOW_BUILD)/%/final.stamp: $(FLOW_BUILD)/%/route.odb flow/finish.tcl flow/merge_gds.py $(FLOW_COMMON)
	$(call run_stage,finish,$*,$(call merge_gds,$*,$(FLOW_BUILD)/$*,flow/settings/$*.toml))

# Each stage reads the database of the stage before, so a stage whose
# database comes out the same leaves the later stages as they are.
$(FLOW_BUILD)/%/floorplan.odb: $(FLOW_BUILD)/%/floorplan.stamp ;
$(FLOW_BUILD)/%/taps.odb: $(FLOW_BUILD)/%/taps.stamp ;
$(FLOW_BUILD)/%/power.odb: $(FLOW_BUILD)/%/power.stamp ;
$(FLOW_BUILD)/%/scan_swap.odb: $(FLOW_BUILD)/%/scan_swap.stamp ;
$(FLOW_BUILD)/%/global_place.odb: $(FLOW_BUILD)/%/global_place.stamp ;
$(FLOW_BUILD)/%/spares.odb: $(FLOW_BUILD)/%/spares.stamp ;
$(FLOW_BUILD)/%/scan_stitch.odb: $(FLOW_BUILD)/%/scan_stitch.stamp ;
$(FLOW_BUILD)/%/place.odb: $(FLOW_BUILD)/%/place.stamp ;
$(FLOW_BUILD)/%/detail_place.odb: $(FLOW_BUILD)/%/detail_place.stamp ;
$(FLOW_BUILD)/%/scan_stitch.v: $(FLOW_BUILD)/%/scan_stitch.stamp ;
$(FLOW_BUILD)/%/detail_place.def: $(FLOW_BUILD)/%/detail_place.stamp ;
$(FLOW_BUILD)/%/cts.odb: $(FLOW_BUILD)/%/cts.stamp ;
$(FLOW_BUILD)/%/route.odb: $(FLOW_BUILD)/%/route.stamp ;
$(FLOW_BUILD)/%/final.odb: $(FLOW_BUILD)/%/final.stamp ;
$(FLOW_BUILD)/%/final.def: $(FLOW_BUILD)/%/final.stamp ;
$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.stamp ;
$(FLOW_BUILD)/%/final.v: $(FLOW_BUILD)/%/final.stamp ;

# The block reads the routed lane views, its tree allows for the lane's own
# insertion delay, and its GDS takes in the lane's.
$(BLOCK_DIR)/floorplan.stamp: $(LANE_VIEWS)
$(BLOCK_DIR)/cts.stamp: $(LANE_DIR)/views/nts_lane_clock_SS.txt
$(BLOCK_DIR)/final.stamp: $(LANE_DIR)/final.gds

# ----------------------------------------------------------------------------
# Checks of a placed level
# ----------------------------------------------------------------------------
# Constraints in both modes, macros and supplies, then the floorplan rules.
# $(call run_checks,LEVEL,STAGE)
define run_checks
@mkdir -p $(FLOW_BUILD)/$1/checks
@for mode in func shift; do \
    echo "flow: $1 checks in $$mode after $2"; \
    $(call router_env,$1,constraints/$1_$$mode.sdc) FLOW_CHECK_STAGE=$2 timeout $(STAGE_TIME) \
        $(ROUTER) flow/checks.tcl > $(FLOW_BUILD)/$1/checks/$$mode.log 2>&1 \
        || { tail -20 $(FLOW_BUILD)/$1/checks/$$mode.log; echo "flow: $1 checks failed in $$mode"; exit 1; }; \
done
$(PYTHON) flow/check_floorplan.py --settings flow/settings/$1.toml \
    --def $(FLOW_BUILD)/$1/$2.def --chains $(FLOW_BUILD)/$1/scan_chains.tsv \
    $(foreach lef,$(BLOCK_LEFS_$1),--lef $(lef))
endef

.PHONY: flow-lane-checks flow-block-checks
flow-lane-checks: $(LANE_DIR)/scan_stitch.stamp flow/checks.tcl flow/check_floorplan.py
	$(call run_checks,nts_lane,scan_stitch)

flow-block-checks: $(BLOCK_DIR)/detail_place.stamp flow/checks.tcl flow/check_floorplan.py
	$(call run_checks,nts,detail_place)

# The floorplan check must fail on a floorplan that breaks its rules: an
# interior macro column, and a loose spare cell with a logic cell far from
# every cluster. A layout with claimed spare gates must fail without a claim
# table and with one that leaves a claimed gate out, and pass with the full
# table. A claimed spare flop must pass only in its chain, on scan_en and on
# the clock tree, and an unclaimed one must fail in a chain.
# $(call floorplan_selftest,NAME,DEF,TEXT[,OPTIONS])
define floorplan_selftest
@if $(PYTHON) flow/check_floorplan.py --settings flow/settings/nts_lane.toml \
        --def $2 $4 > $(FLOW_BUILD)/check_selftest_$1.log 2>&1; then \
    echo "flow: the floorplan check passed $(strip $2 $4)"; exit 1; \
else \
    grep -q "$3" $(FLOW_BUILD)/check_selftest_$1.log \
        || { echo "flow: the floorplan check failed on $(strip $2 $4) without '$3'"; exit 1; }; \
    grep "FAIL" $(FLOW_BUILD)/check_selftest_$1.log; echo "flow: the floorplan check failed as it must on $(strip $2 $4)"; \
fi
endef

# $(call floorplan_selftest_pass,NAME,DEF,OPTIONS)
define floorplan_selftest_pass
@$(PYTHON) flow/check_floorplan.py --settings flow/settings/nts_lane.toml \
        --def $2 $3 > $(FLOW_BUILD)/check_selftest_$1.log 2>&1 \
    || { grep "FAIL" $(FLOW_BUILD)/check_selftest_$1.log; echo "flow: the floorplan check failed on $(strip $2 $3)"; exit 1; }
@tail -1 $(FLOW_BUILD)/check_selftest_$1.log; echo "flow: the floorplan check passed $(strip $2 $3), as it must"
endef

SPARE_CLAIMED := tests/cases/floorplan_spare_claimed.def
SPARE_FLOP    := tests/cases/floorplan_spare_flop

.PHONY: flow-check-selftest
flow-check-selftest:
	@mkdir -p $(FLOW_BUILD)
	$(call floorplan_selftest,column,tests/cases/floorplan_interior_column.def,block every east-west route)
	$(call floorplan_selftest,spares,tests/cases/floorplan_spare_far.def,from the nearest spare cluster)
	$(call floorplan_selftest,spares_loose,tests/cases/floorplan_spare_far.def,is PLACED)
	$(call floorplan_selftest,spares_tied,$(SPARE_CLAIMED),not on a tie of its cluster)
	$(call floorplan_selftest,spares_unlisted,$(SPARE_CLAIMED),is claimed but not in the claim table,\
	    --claims tests/cases/floorplan_spare_unlisted.tsv)
	$(call floorplan_selftest_pass,spares_listed,$(SPARE_CLAIMED),--claims tests/cases/floorplan_spare_claims.tsv)
	$(call floorplan_selftest,flop_unlisted,$(SPARE_FLOP)_chained.def,spare flop spare_00_sdfhx1_0 stands in scan chain 0,\
	    --chains $(SPARE_FLOP)_chained_chains.tsv)
	$(call floorplan_selftest,flop_unclaimed,$(SPARE_FLOP)_unclaimed.def,but the claim table does not claim it,\
	    --chains $(SPARE_FLOP)_unclaimed_chains.tsv --claims $(SPARE_FLOP)_chained_claims.tsv)
	$(call floorplan_selftest,flop_unchained,$(SPARE_FLOP)_unchained.def,claimed flop spare_00_sdfhx1_0 stands in no scan chain,\
	    --chains $(SPARE_FLOP)_unchained_chains.tsv --claims $(SPARE_FLOP)_unchained_claims.tsv)
	$(call floorplan_selftest,flop_enable,$(SPARE_FLOP)_unchained.def,SE off the scan_en tree,\
	    --chains $(SPARE_FLOP)_unchained_chains.tsv --claims $(SPARE_FLOP)_unchained_claims.tsv)
	$(call floorplan_selftest,flop_clock,$(SPARE_FLOP)_unclocked.def,not from the clk tree,\
	    --chains $(SPARE_FLOP)_chained_chains.tsv --claims $(SPARE_FLOP)_chained_claims.tsv)
	$(call floorplan_selftest_pass,flop_chained,$(SPARE_FLOP)_chained.def,\
	    --chains $(SPARE_FLOP)_chained_chains.tsv --claims $(SPARE_FLOP)_chained_claims.tsv)

# ----------------------------------------------------------------------------
# Views of the routed lane for the block
# ----------------------------------------------------------------------------
# One session for each corner, from constraints without driving cells.
$(LANE_DIR)/views/nts_lane.lef: $(LANE_DIR)/views.stamp ;
$(LANE_DIR)/views/nts_lane_%.lib: $(LANE_DIR)/views.stamp ;
$(LANE_DIR)/views/nts_lane_clock_%.txt: $(LANE_DIR)/views.stamp ;

$(LANE_DIR)/views.stamp: $(LANE_DIR)/final.odb flow/views.tcl flow/views_sdc.py flow/common.tcl $(FLOW_HOOKS) \
        constraints/nts_lane_func.sdc constraints/nts_lane_common.sdc
	@mkdir -p $(LANE_DIR)/views
	@$(STAMP) check $@ $^ || { \
	    $(PYTHON) flow/views_sdc.py constraints/nts_lane_func.sdc $(LANE_DIR)/views/nts_lane_views.sdc && \
	    for corner in SS TT FF; do \
	        echo "flow: nts_lane views at $$corner"; \
	        $(call router_env,nts_lane,$(LANE_DIR)/views/nts_lane_views.sdc) FLOW_CORNER=$$corner \
	            timeout $(STAGE_TIME) $(ROUTER) flow/views.tcl > $(LANE_DIR)/views/$$corner.log 2>&1 \
	            || { tail -20 $(LANE_DIR)/views/$$corner.log; exit 1; }; \
	    done && $(STAMP) write $@ $^; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The router draws no picture, so openroad draws them, and KLayout draws the
# spare clusters, which openroad marks only in its window. A full view of the
# block is too coarse to show its cells, so the west end of the spine has a
# picture of its own. Widths keep each file under 300 kB.
# $(call draw,DEF,PNG,LEFS,WIDTH,AREA,LAYERS)
define draw
QT_QPA_PLATFORM=offscreen PICTURE_DEF=$1 PICTURE_PNG=$2 PICTURE_LEFS="$3" PICTURE_WIDTH=$4 \
    PICTURE_LAYERS="$6" $(if $5,PICTURE_AREA="$5") \
    timeout 600 openroad -no_init -threads 1 -exit flow/picture.tcl > $(FLOW_BUILD)/$(notdir $(basename $2)).log 2>&1
endef

.PHONY: flow-pictures
flow-pictures: $(LANE_DIR)/final.stamp $(BLOCK_DIR)/final.stamp flow/picture.tcl flow/spare_picture.py
	@mkdir -p doc/images
	$(call draw,$(LANE_DIR)/detail_place.def,doc/images/nts_lane_placed.png,,560)
	$(call draw,$(BLOCK_DIR)/detail_place.def,doc/images/nts_placed.png,$(BLOCK_LEFS_nts),900)
	$(call draw,$(BLOCK_DIR)/detail_place.def,doc/images/nts_spine_west.png,$(BLOCK_LEFS_nts),700,$(SPINE_WEST))
	$(call draw,$(LANE_DIR)/final.def,doc/images/nts_lane_routed.png,,520,,M1 M2 M3 M4 M5)
	$(call draw,$(BLOCK_DIR)/final.def,doc/images/nts_routed.png,$(BLOCK_LEFS_nts),780,,M1 M2 M3 M4 M5 M6 M7)
	$(PYTHON) flow/spare_picture.py --def $(LANE_DIR)/final.def --width 560 --output doc/images/nts_lane_spares.png
	$(PYTHON) flow/spare_picture.py --def $(BLOCK_DIR)/final.def $(foreach lef,$(BLOCK_LEFS_nts),--lef $(lef)) \
	    --width 900 --output doc/images/nts_spares.png

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: flow-lane flow-block flow-lane-placed flow-block-placed flow-ci
flow-lane-placed: $(LANE_DIR)/detail_place.stamp
flow-block-placed: $(BLOCK_DIR)/detail_place.stamp
flow-lane: $(LANE_DIR)/final.stamp $(LANE_DIR)/views.stamp
flow-block: $(BLOCK_DIR)/final.stamp

# CI: the lane through global placement and stitching, its checks, then the
# equivalence of that netlist with the RTL. The block is placed on the routed
# lane's views, so that its floorplan and spare cells are checked too.
flow-ci: flow-check-selftest flow-lane-checks lane-equivalence flow-block-checks

# ----------------------------------------------------------------------------
# Sign-off of every level and revision
# ----------------------------------------------------------------------------
# Outside CI: every level of the four 1000 MHz revisions, of both 1100 MHz
# revisions and of revision B from synthesis to GDS, then the sign-off
# command at the release bars on the ten levels, the proofs of the ECOs, of
# the grade and of revision B, the six DEFs of release 1.3 against release
# 1.4's manifest, ECO 3's repaired pair against its own, and the project's own
# checks on each revision, on the grade and
# on revision B with their bad inputs. The
# blocks' runs read the lane's report, so the lane runs first, and two blocks
# can run side by side (make -j2 signoff). The feed points in each block's configuration
# must match the block's grid as built. SIGNOFF_FLAGS= gives a plain whole
# run, and --record one that renews runs/signoff.csv.
SIGNOFF_RUNS  ?= build/signoff-runs
SIGNOFF_FLAGS ?= --release

.PHONY: signoff signoff-lane signoff-block
signoff: signoff-lane signoff-block signoff-eco signoff-eco2 eco-equivalence eco2-proofs eco2-proofs-selftest \
        signoff-block-1100 grade-proofs grade-proofs-selftest \
        signoff-eco3 signoff-1100-eco3 flow-eco3-selftest eco3-proofs eco3-proofs-selftest \
        signoff-lane-b signoff-b revb-proofs revb-proofs-selftest
	$(MAKE) --no-print-directory manifest-check
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-eco
	$(MAKE) --no-print-directory checks-eco2
	$(MAKE) --no-print-directory checks-1100
	$(MAKE) --no-print-directory checks-eco3
	$(MAKE) --no-print-directory checks-1100-eco3
	$(MAKE) --no-print-directory flow-eco3-checks
	$(MAKE) --no-print-directory checks-b
	$(MAKE) --no-print-directory checks-selftest-b
	$(MAKE) --no-print-directory flow-lane-b-checks flow-block-b-clock-gates flow-lane-b-check-selftest
	$(MAKE) --no-print-directory checks-sram-gates-top checks-sram-gates-selftest checks-sram-gates-routed-selftest
	$(MAKE) --no-print-directory eco3-drc-windows

signoff-lane: flow-lane
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/nts_lane.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_lane

signoff-block: signoff-lane flow-block
	$(PYTHON) flow/bump_sources.py $(BLOCK_DIR)/final.def --check signoff/nts.toml
	signoff run signoff/nts.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts
