# ============================================================================
# grade.mk : the 1100 MHz speed grade of the block
# ============================================================================
# Included by the Makefile after flow/eco2.mk. The grade is ECO 2's function
# with the ECO revision's pins, built again from synthesis at a 909 ps core
# clock as two levels of their own: nts_lane_1100, the lane, and nts_1100,
# the top. Their top modules keep the names nts_lane and nts. The 1000 MHz
# levels and their files stay as released.

GRADE_RTL     := build/g1100/rtl
GRADE_PATCHES := $(ECO2_PATCH) $(wildcard eco/nts_1100.patch)
LANE_G_DIR    := $(FLOW_BUILD)/nts_lane_1100
BLOCK_G_DIR   := $(FLOW_BUILD)/nts_1100

# ----------------------------------------------------------------------------
# The grade's RTL
# ----------------------------------------------------------------------------
# Every file of rtl/ is copied below $(GRADE_RTL), then ECO 2's patch and any
# patch of the grade's own are applied in turn. rtl/ and ECO 2's copies stay
# as they are.
GRADE_SOURCES   := $(sort $(wildcard rtl/*.sv))
GRADE_LANE_RTL  := $(patsubst rtl/%,$(GRADE_RTL)/%,$(LANE_RTL))
GRADE_BLOCK_RTL := $(patsubst rtl/%,$(GRADE_RTL)/%,$(BLOCK_RTL))

$(GRADE_RTL)/patch.stamp: $(GRADE_PATCHES) $(GRADE_SOURCES)
	@$(STAMP) check $@ $^ || { \
	    echo "grade: copying rtl/ and applying $(GRADE_PATCHES)"; \
	    rm -rf $(GRADE_RTL) && mkdir -p $(GRADE_RTL) && cp $(GRADE_SOURCES) $(GRADE_RTL)/ || exit 1; \
	    for patch in $(GRADE_PATCHES); do \
	        patch -p1 -d $(dir $(GRADE_RTL)) --no-backup-if-mismatch --quiet < $$patch \
	            || { echo "grade: $$patch does not apply"; exit 1; }; \
	    done; \
	    $(STAMP) write $@ $^; }

$(sort $(GRADE_LANE_RTL) $(GRADE_BLOCK_RTL)): $(GRADE_RTL)/patch.stamp ;

.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL)/patch.stamp

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Top modules, hardened blocks and the lane's clock arrival for the top's tree
TOP_nts_lane_1100        := nts_lane
TOP_nts_1100             := nts
BLOCK_LEFS_nts_lane_1100 :=
BLOCK_LIBS_nts_lane_1100 :=
BLOCK_GDS_nts_lane_1100  :=
BLOCK_LEFS_nts_1100      := $(LANE_G_DIR)/views/nts_lane_1100.lef
BLOCK_LIBS_nts_1100      := $(LANE_G_DIR)/views/nts_lane_1100_CORNER.lib
BLOCK_GDS_nts_1100       := $(LANE_G_DIR)/final.gds
LANE_CLOCK_nts_1100      := $(LANE_G_DIR)/views/nts_lane_1100_clock_SS.txt
LANE_G_VIEWS             := $(LANE_G_DIR)/views/nts_lane_1100.lef \
                            $(foreach corner,SS TT FF,$(LANE_G_DIR)/views/nts_lane_1100_$(corner).lib)

# Cell LEFs and layouts from each level's own settings
# $(call cell_files,LEVEL,KEY,FOLDER)
cell_files = $(addprefix $(ASAP7)/$3/,$(shell $(PYTHON) -c "import tomllib; \
    print(' '.join(tomllib.load(open('flow/settings/$1.toml', 'rb'))['cells']['$2']))"))

SRAM_LEFS := $(ASAP7)/lef/fakeram7_256x32.lef $(ASAP7)/lef/fakeram_256x128.lef
CELL_LEFS_nts_lane_1100 := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_files,nts_lane_1100,lefs,lef) $(SRAM_LEFS)
CELL_GDS_nts_lane_1100  := $(call cell_files,nts_lane_1100,gds,gds)
CELL_LEFS_nts_1100      := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_files,nts_1100,lefs,lef) $(SRAM_LEFS)
CELL_GDS_nts_1100       := $(call cell_files,nts_1100,gds,gds)

# The grade's levels run the lane's and the block's stage scripts: their own
# files source those, which each stage also depends on.
$(LANE_G_DIR)/power.stamp: flow/power_nts_lane.tcl
$(LANE_G_DIR)/cts.stamp: flow/cts_nts_lane.tcl
$(BLOCK_G_DIR)/power.stamp: flow/power_nts.tcl
$(BLOCK_G_DIR)/cts.stamp: flow/cts_nts.tcl

# The top reads the routed lane's views, its tree allows for the lane's own
# insertion delay, and its GDS takes in the lane's.
$(BLOCK_G_DIR)/floorplan.stamp: $(LANE_G_VIEWS)
$(BLOCK_G_DIR)/cts.stamp: $(LANE_CLOCK_nts_1100)
$(BLOCK_G_DIR)/final.stamp: $(LANE_G_DIR)/final.gds

# The top's last setup misses are mended on the routed database by faster
# cells of the same footprint, and the finish starts from that stage.
GRADE_BLOCK_COMMON := flow/common.tcl $(FLOW_HOOKS) $(BLOCK_G_DIR)/settings.tcl \
                      constraints/nts_1100_func.sdc constraints/nts_1100_common.sdc
.PRECIOUS: $(BLOCK_G_DIR)/vt_eco.stamp $(BLOCK_G_DIR)/vt_eco.odb
$(BLOCK_G_DIR)/vt_eco.stamp: $(BLOCK_G_DIR)/route.odb flow/vt_eco.tcl $(GRADE_BLOCK_COMMON)
	$(call run_stage,vt_eco,nts_1100)
$(BLOCK_G_DIR)/vt_eco.odb: $(BLOCK_G_DIR)/vt_eco.stamp ;
$(BLOCK_G_DIR)/final.stamp: $(BLOCK_G_DIR)/vt_eco.odb

# ----------------------------------------------------------------------------
# Views of the grade's routed lane for its top
# ----------------------------------------------------------------------------
# One session for each corner, from constraints without driving cells.
$(LANE_G_DIR)/views/nts_lane_1100.lef: $(LANE_G_DIR)/views.stamp ;
$(LANE_G_DIR)/views/nts_lane_1100_%.lib: $(LANE_G_DIR)/views.stamp ;
$(LANE_G_DIR)/views/nts_lane_1100_clock_%.txt: $(LANE_G_DIR)/views.stamp ;

$(LANE_G_DIR)/views.stamp: $(LANE_G_DIR)/final.odb flow/views.tcl flow/views_sdc.py flow/common.tcl $(FLOW_HOOKS) \
        $(LANE_G_DIR)/settings.tcl constraints/nts_lane_1100_func.sdc constraints/nts_lane_1100_common.sdc
	@mkdir -p $(LANE_G_DIR)/views
	@$(STAMP) check $@ $^ || { \
	    $(PYTHON) flow/views_sdc.py constraints/nts_lane_1100_func.sdc $(LANE_G_DIR)/views/nts_lane_1100_views.sdc && \
	    for corner in SS TT FF; do \
	        echo "flow: nts_lane_1100 views at $$corner"; \
	        $(call router_env,nts_lane_1100,$(LANE_G_DIR)/views/nts_lane_1100_views.sdc) FLOW_CORNER=$$corner \
	            timeout $(STAGE_TIME) $(ROUTER) flow/views.tcl > $(LANE_G_DIR)/views/$$corner.log 2>&1 \
	            || { tail -20 $(LANE_G_DIR)/views/$$corner.log; exit 1; }; \
	    done && $(STAMP) write $@ $^; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: flow-lane-1100 flow-block-1100 flow-lane-1100-placed flow-block-1100-placed
flow-lane-1100-placed: $(LANE_G_DIR)/detail_place.stamp
flow-block-1100-placed: $(BLOCK_G_DIR)/detail_place.stamp
flow-lane-1100: $(LANE_G_DIR)/final.stamp $(LANE_G_DIR)/views.stamp
flow-block-1100: $(BLOCK_G_DIR)/final.stamp

# ----------------------------------------------------------------------------
# Worst slack by class of paths
# ----------------------------------------------------------------------------
# Both grades at placement and after routing, for the grade's run record.
# $(call path_classes,LEVEL,STAGE)
define path_classes
@echo "flow: $1 paths by class after $2"
@$(call router_env,$1,constraints/$1_func.sdc) PATHS_STAGE=$2 timeout $(STAGE_TIME) \
    $(ROUTER) flow/path_classes.tcl > $(FLOW_BUILD)/$1/reports/paths_by_class_$2.log 2>&1 \
    || { tail -20 $(FLOW_BUILD)/$1/reports/paths_by_class_$2.log; exit 1; }
@cat $(FLOW_BUILD)/$1/reports/paths_by_class_$2.txt
endef

.PHONY: grade-path-classes grade-path-classes-placed
grade-path-classes-placed: $(LANE_DIR)/detail_place.stamp $(BLOCK_DIR)/detail_place.stamp \
        $(LANE_G_DIR)/detail_place.stamp $(BLOCK_G_DIR)/detail_place.stamp flow/path_classes.tcl flow/path_classes.toml
	$(call path_classes,nts_lane,detail_place)
	$(call path_classes,nts,detail_place)
	$(call path_classes,nts_lane_1100,detail_place)
	$(call path_classes,nts_1100,detail_place)

grade-path-classes: $(LANE_DIR)/final.stamp $(BLOCK_DIR)/final.stamp \
        $(LANE_G_DIR)/final.stamp $(BLOCK_G_DIR)/final.stamp flow/path_classes.tcl flow/path_classes.toml
	$(call path_classes,nts_lane,final)
	$(call path_classes,nts,final)
	$(call path_classes,nts_lane_1100,final)
	$(call path_classes,nts_1100,final)

# ----------------------------------------------------------------------------
# Sign-off of the grade
# ----------------------------------------------------------------------------
# The top's run reads the lane's report, so the lane runs first. The faults of
# ECO 2's patch are rebuilt with make grade-rtl.
.PHONY: signoff-lane-1100 signoff-block-1100
signoff-lane-1100: flow-lane-1100 grade-rtl
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/nts_lane_1100.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_lane_1100

signoff-block-1100: signoff-lane-1100 flow-block-1100 grade-rtl
	$(PYTHON) flow/bump_sources.py $(BLOCK_G_DIR)/final.def --check signoff/nts_1100.toml
	signoff run signoff/nts_1100.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_1100

# ----------------------------------------------------------------------------
# Pictures of the grade
# ----------------------------------------------------------------------------
# The picture script reads the RVT and LVT cells; the grade adds SLVT.
SLVT_LEF := $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: flow-1100-pictures
flow-1100-pictures: $(LANE_G_DIR)/final.stamp $(BLOCK_G_DIR)/final.stamp flow/picture.tcl
	@mkdir -p doc/images
	$(call draw,$(LANE_G_DIR)/final.def,doc/images/nts_lane_1100_routed.png,$(SLVT_LEF),520,,M1 M2 M3 M4 M5)
	$(call draw,$(BLOCK_G_DIR)/final.def,doc/images/nts_1100_routed.png,$(SLVT_LEF) $(BLOCK_LEFS_nts_1100),780,,M1 M2 M3 M4 M5 M6 M7)
