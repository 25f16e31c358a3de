# ============================================================================
# views.mk : hand-off views of both levels in every revision and grade
# ============================================================================
# Included by the Makefile after flow/flow.mk, whose stage runner it uses.
# Each level's views land in $(VIEWS_BUILD)/REVISION/LEVEL and are read back
# before the stamp is written. The views of the lane inside the block flow
# ($(LANE_DIR)/views) are left as they are.

VIEWS_BUILD   ?= build/views
ECO_DIR       ?= $(FLOW_BUILD)/nts_eco
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_check_abstract.tcl \
                   flow/handoff_check_timing.tcl flow/handoff_check_gds.py flow/views_sdc.py \
                   flow/common.tcl $(FLOW_HOOKS)
LANE_SDC        := constraints/nts_lane_func.sdc constraints/nts_lane_shift.sdc \
                   constraints/nts_lane_common.sdc
BLOCK_SDC       := constraints/nts_func.sdc constraints/nts_shift.sdc constraints/nts_common.sdc

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(call handoff_session,LEVEL,SDC,SOURCE,FOLDER,SCRIPT,SETTING,LOG)
define handoff_session
$(call router_env,$1,$2) HANDOFF_DATABASE=$3/final.odb HANDOFF_DIR=$4 $6 \
    timeout $(STAGE_TIME) $(ROUTER) flow/$5.tcl > $4/work/$7.log 2>&1 \
    || { tail -20 $4/work/$7.log; echo "views: $4 $7 failed, see $4/work/$7.log"; exit 1; }
endef

# The read-back takes the lane's views from the same revision's folder. The
# views carry the name of the level's top module, DESIGN, which differs from
# the level's name only in a speed grade.
# $(call handoff_checks,LEVEL,FOLDER,LANE_FOLDER[,DESIGN])
define handoff_checks
HANDOFF_DESIGN=$(or $4,$1) HANDOFF_DIR=$2 timeout $(STAGE_TIME) $(ROUTER) flow/handoff_check_abstract.tcl \
    > $2/work/check_abstract.log 2>&1; status=$$?; grep "^handoff check" $2/work/check_abstract.log; \
    [ $$status -eq 0 ] || exit 1; \
for mode in $(VIEWS_MODES); do \
    $(call router_env,$1,none) FLOW_BLOCK_LIBS="$(if $3,$3/nts_lane_CORNER.lib)" \
        HANDOFF_DESIGN=$(or $4,$1) HANDOFF_DIR=$2 HANDOFF_MODE=$$mode \
        timeout $(STAGE_TIME) $(ROUTER) flow/handoff_check_timing.tcl > $2/work/check_$$mode.log 2>&1; \
    status=$$?; grep "^handoff check" $2/work/check_$$mode.log; \
    [ $$status -eq 0 ] || { tail -5 $2/work/check_$$mode.log; exit 1; }; \
done; \
$(PYTHON) flow/handoff_check_gds.py $2/$(or $4,$1).gds --top $(or $4,$1) --lef $2/$(or $4,$1).lef $(if $3,--block nts_lane=8)
endef

# Liberty, SPEF and the LEF one corner a session, from constraints without
# driving cells, then the SDC of each mode with them, then the netlist and
# the merged GDS as the level's last stage wrote them.
# $(call build_views,LEVEL,SOURCE,LANE_FOLDER[,DESIGN])
define build_views
@mkdir -p $(@D)/work
@$(STAMP) check $@ $^ || { \
    echo "views: $1 from $2 into $(@D)"; \
    $(PYTHON) flow/views_sdc.py constraints/$1_func.sdc $(@D)/work/$1_liberty.sdc && \
    for corner in $(VIEWS_CORNERS); do \
        $(call handoff_session,$1,$(@D)/work/$1_liberty.sdc,$2,$(@D),handoff,HANDOFF_CORNER=$$corner,$$corner); \
    done && \
    for mode in $(VIEWS_MODES); do \
        $(call handoff_session,$1,constraints/$1_$$mode.sdc,$2,$(@D),handoff_sdc,HANDOFF_MODE=$$mode,$$mode); \
    done && \
    cp $2/final.v $(@D)/$(or $4,$1).v && cp $2/final.gds $(@D)/$(or $4,$1).gds && \
    { $(call handoff_checks,$1,$(@D),$3,$4); } && \
    $(STAMP) write $@ $^; }
endef

# ----------------------------------------------------------------------------
# Base revision
# ----------------------------------------------------------------------------
$(VIEWS_BUILD)/base/nts_lane/views.stamp: $(LANE_DIR)/final.odb $(LANE_DIR)/final.v \
        $(LANE_DIR)/final.gds $(LANE_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts_lane,$(LANE_DIR),)

$(VIEWS_BUILD)/base/nts/views.stamp: $(BLOCK_DIR)/final.odb $(BLOCK_DIR)/final.v \
        $(BLOCK_DIR)/final.gds $(LANE_VIEWS) $(VIEWS_BUILD)/base/nts_lane/views.stamp \
        $(BLOCK_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts,$(BLOCK_DIR),$(VIEWS_BUILD)/base/nts_lane)

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------
# The ECO leaves the lane as it is, so its lane views are copies of the base
# revision's. The block's views depend on the ECO's routed database, so make
# runs the ECO stage first where that is out of date, and stops where no rule
# can make it.
$(VIEWS_BUILD)/eco/nts_lane/views.stamp: $(VIEWS_BUILD)/base/nts_lane/views.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -p $(foreach type,gds lef v,$(<D)/nts_lane.$(type)) \
	      $(foreach corner,$(VIEWS_CORNERS),$(<D)/nts_lane_$(corner).lib $(<D)/nts_lane_$(corner).spef) \
	      $(foreach mode,$(VIEWS_MODES),$(<D)/nts_lane_$(mode).sdc) $(@D)
	$(STAMP) write $@ $^

$(VIEWS_BUILD)/eco/nts/views.stamp: $(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final.gds \
        $(LANE_VIEWS) $(VIEWS_BUILD)/eco/nts_lane/views.stamp $(BLOCK_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts,$(ECO_DIR),$(VIEWS_BUILD)/eco/nts_lane)

# ----------------------------------------------------------------------------
# Revision ECO 2
# ----------------------------------------------------------------------------
# ECO 2 changes only the top's metal, so its lane views are the base's too.
$(VIEWS_BUILD)/eco2/nts_lane/views.stamp: $(VIEWS_BUILD)/base/nts_lane/views.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -p $(foreach type,gds lef v,$(<D)/nts_lane.$(type)) \
	      $(foreach corner,$(VIEWS_CORNERS),$(<D)/nts_lane_$(corner).lib $(<D)/nts_lane_$(corner).spef) \
	      $(foreach mode,$(VIEWS_MODES),$(<D)/nts_lane_$(mode).sdc) $(@D)
	$(STAMP) write $@ $^

$(VIEWS_BUILD)/eco2/nts/views.stamp: $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.v $(ECO2_DIR)/final.gds \
        $(LANE_VIEWS) $(VIEWS_BUILD)/eco2/nts_lane/views.stamp $(BLOCK_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts,$(ECO2_DIR),$(VIEWS_BUILD)/eco2/nts_lane)

# ----------------------------------------------------------------------------
# 1100 MHz grade
# ----------------------------------------------------------------------------
# Both levels are built again for the grade, from its own constraints and
# with its own cell sets. Their views keep the names of the modules, nts_lane
# and nts, so that the grade drops in where the 1000 MHz block stands.
LANE_G_SDC  := constraints/nts_lane_1100_func.sdc constraints/nts_lane_1100_shift.sdc \
               constraints/nts_lane_1100_common.sdc
BLOCK_G_SDC := constraints/nts_1100_func.sdc constraints/nts_1100_shift.sdc constraints/nts_1100_common.sdc

$(VIEWS_BUILD)/g1100/nts_lane_1100/views.stamp: $(LANE_G_DIR)/final.odb $(LANE_G_DIR)/final.v \
        $(LANE_G_DIR)/final.gds $(LANE_G_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts_lane_1100,$(LANE_G_DIR),,nts_lane)

$(VIEWS_BUILD)/g1100/nts_1100/views.stamp: $(BLOCK_G_DIR)/final.odb $(BLOCK_G_DIR)/final.v \
        $(BLOCK_G_DIR)/final.gds $(LANE_G_VIEWS) $(VIEWS_BUILD)/g1100/nts_lane_1100/views.stamp \
        $(BLOCK_G_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts_1100,$(BLOCK_G_DIR),$(VIEWS_BUILD)/g1100/nts_lane_1100,nts)

# ----------------------------------------------------------------------------
# Revisions ECO 3
# ----------------------------------------------------------------------------
# ECO 3 changes only each top's metal, so each grade's lane views are copied.
# $(call copy_lane_views,SOURCE_STAMP,LANE)
define copy_lane_views
@rm -rf $(@D) && mkdir -p $(@D)
cp -p $(foreach type,gds lef v,$(dir $1)$2.$(type)) \
      $(foreach corner,$(VIEWS_CORNERS),$(dir $1)$2_$(corner).lib $(dir $1)$2_$(corner).spef) \
      $(foreach mode,$(VIEWS_MODES),$(dir $1)$2_$(mode).sdc) $(@D)
$(STAMP) write $@ $1
endef

$(VIEWS_BUILD)/eco3/nts_lane/views.stamp: $(VIEWS_BUILD)/base/nts_lane/views.stamp
	$(call copy_lane_views,$<,nts_lane)

$(VIEWS_BUILD)/eco3/nts/views.stamp: $(nts_eco3_DIR)/final.odb $(nts_eco3_DIR)/final.v $(nts_eco3_DIR)/final.gds \
        $(LANE_VIEWS) $(VIEWS_BUILD)/eco3/nts_lane/views.stamp $(BLOCK_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts,$(nts_eco3_DIR),$(VIEWS_BUILD)/eco3/nts_lane)

$(VIEWS_BUILD)/g1100-eco3/nts_lane_1100/views.stamp: $(VIEWS_BUILD)/g1100/nts_lane_1100/views.stamp
	$(call copy_lane_views,$<,nts_lane)

$(VIEWS_BUILD)/g1100-eco3/nts_1100/views.stamp: $(nts_1100_eco3_DIR)/final.odb $(nts_1100_eco3_DIR)/final.v \
        $(nts_1100_eco3_DIR)/final.gds $(LANE_G_VIEWS) $(VIEWS_BUILD)/g1100-eco3/nts_lane_1100/views.stamp \
        $(BLOCK_G_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts_1100,$(nts_1100_eco3_DIR),$(VIEWS_BUILD)/g1100-eco3/nts_lane_1100,nts)

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
# Both levels are built again for revision B. Their views keep the names of
# the modules, nts_lane and nts, as the grade's do.
LANE_B_SDC  := constraints/nts_lane_b_func.sdc constraints/nts_lane_b_shift.sdc \
               constraints/nts_lane_b_common.sdc
BLOCK_B_SDC := constraints/nts_b_func.sdc constraints/nts_b_shift.sdc constraints/nts_b_common.sdc

$(VIEWS_BUILD)/b/nts_lane_b/views.stamp: $(LANE_B_DIR)/final.odb $(LANE_B_DIR)/final.v \
        $(LANE_B_DIR)/final.gds $(LANE_B_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts_lane_b,$(LANE_B_DIR),,nts_lane)

$(VIEWS_BUILD)/b/nts_b/views.stamp: $(BLOCK_B_DIR)/final.odb $(BLOCK_B_DIR)/final.v \
        $(BLOCK_B_DIR)/final.gds $(REVB_LANE_VIEWS) $(VIEWS_BUILD)/b/nts_lane_b/views.stamp \
        $(BLOCK_B_SDC) $(HANDOFF_SCRIPTS)
	$(call build_views,nts_b,$(BLOCK_B_DIR),$(VIEWS_BUILD)/b/nts_lane_b,nts)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: views views-base views-eco views-eco2 views-1100 views-eco3 views-1100-eco3 views-b
views: views-base views-eco views-eco2
views-base: $(VIEWS_BUILD)/base/nts_lane/views.stamp $(VIEWS_BUILD)/base/nts/views.stamp
views-eco: $(VIEWS_BUILD)/eco/nts_lane/views.stamp $(VIEWS_BUILD)/eco/nts/views.stamp
views-eco2: $(VIEWS_BUILD)/eco2/nts_lane/views.stamp $(VIEWS_BUILD)/eco2/nts/views.stamp
views-1100: $(VIEWS_BUILD)/g1100/nts_lane_1100/views.stamp $(VIEWS_BUILD)/g1100/nts_1100/views.stamp
views: views-1100 views-eco3 views-1100-eco3
views-eco3: $(VIEWS_BUILD)/eco3/nts_lane/views.stamp $(VIEWS_BUILD)/eco3/nts/views.stamp
views-1100-eco3: $(VIEWS_BUILD)/g1100-eco3/nts_lane_1100/views.stamp $(VIEWS_BUILD)/g1100-eco3/nts_1100/views.stamp
views: views-b
views-b: $(VIEWS_BUILD)/b/nts_lane_b/views.stamp $(VIEWS_BUILD)/b/nts_b/views.stamp
