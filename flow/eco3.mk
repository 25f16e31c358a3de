# ============================================================================
# eco3.mk : revisions ECO 3 of both grades, on spare cells with flops
# ============================================================================
# Included by the Makefile after flow/eco2.mk and flow/grade.mk. ECO 3's patch
# is applied after ECO 2's, to copies of the files that either touches, below
# $(ECO3_RTL). Both ECO 3 levels name these copies.

ECO3_RTL   := build/eco3/rtl
ECO3_PATCH := eco/nts_eco3.patch

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
ECO3_TOUCHED   := $(sort $(ECO2_TOUCHED) $(shell sed -n 's|^+++ b/||p' $(ECO3_PATCH)))
ECO3_RTL_FILES := $(patsubst rtl/%,$(ECO3_RTL)/%,$(ECO3_TOUCHED))
ECO3_BLOCK_RTL := $(foreach file,$(BLOCK_RTL),$(if $(filter $(file),$(ECO3_TOUCHED)),$(patsubst rtl/%,$(ECO3_RTL)/%,$(file)),$(file)))
ECO3_SIM_RTL   := $(foreach file,$(SIM_RTL),$(if $(filter $(file),$(ECO3_TOUCHED)),$(patsubst rtl/%,$(ECO3_RTL)/%,$(file)),$(file)))

$(ECO3_RTL)/patch.stamp: $(ECO2_PATCH) $(ECO3_PATCH) $(ECO3_TOUCHED)
	@$(STAMP) check $@ $^ || { \
	    echo "eco3: patching $(ECO3_TOUCHED)"; \
	    rm -rf $(ECO3_RTL) && mkdir -p $(ECO3_RTL) && \
	    cp $(ECO3_TOUCHED) $(ECO3_RTL)/ && \
	    for patch in $(ECO2_PATCH) $(ECO3_PATCH); do \
	        patch -p1 -d $(dir $(ECO3_RTL)) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	    done; \
	    $(STAMP) write $@ $^; }

$(ECO3_RTL_FILES): $(ECO3_RTL)/patch.stamp ;

.PHONY: eco3-rtl
eco3-rtl: $(ECO3_RTL)/patch.stamp

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# nts_eco3 is made on ECO 2's routed top, nts_1100_eco3 on the grade's. Each
# takes its start's settings, views, constraints and chain table.
ECO3_LEVELS   := nts_eco3 nts_1100_eco3
ECO3_MANIFEST := eco/release_1.3.sha256

ECO3_FROM_nts_eco3      := nts_eco2
ECO3_FROM_nts_1100_eco3 := nts_1100
ECO3_SDC_nts_eco3       := nts
ECO3_SDC_nts_1100_eco3  := nts_1100
ECO3_BASE_nts_eco3      := $(ECO2_DIR)/settings.toml
ECO3_BASE_nts_1100_eco3 := flow/settings/nts_1100.toml
ECO3_CHAINS_nts_eco3      := $(BLOCK_DIR)/scan_chains.tsv
ECO3_CHAINS_nts_1100_eco3 := $(BLOCK_G_DIR)/scan_chains.tsv

# ECO 3 is a new set of ECO 2's metal masks on the 1000 MHz grade, so the
# stage mends short M4 runs of ECO 2's nets there too.
ECO3_RECHECK_nts_eco3      := $(ECO2_DIR)/changed_nets.txt
ECO3_RECHECK_nts_1100_eco3 :=

TOP_nts_eco3             := nts
TOP_nts_1100_eco3        := nts
BLOCK_LEFS_nts_eco3      := $(BLOCK_LEFS_nts)
BLOCK_LIBS_nts_eco3      := $(BLOCK_LIBS_nts)
BLOCK_GDS_nts_eco3       := $(BLOCK_GDS_nts)
BLOCK_LEFS_nts_1100_eco3 := $(BLOCK_LEFS_nts_1100)
BLOCK_LIBS_nts_1100_eco3 := $(BLOCK_LIBS_nts_1100)
BLOCK_GDS_nts_1100_eco3  := $(BLOCK_GDS_nts_1100)
LANE_CLOCK_nts_1100_eco3 := $(LANE_CLOCK_nts_1100)
CELL_LEFS_nts_1100_eco3  := $(CELL_LEFS_nts_1100)
CELL_GDS_nts_1100_eco3   := $(CELL_GDS_nts_1100)
ECO3_VIEWS_nts_eco3      := $(LANE_VIEWS) $(LANE_DIR)/final.gds
ECO3_VIEWS_nts_1100_eco3 := $(LANE_G_VIEWS) $(LANE_G_DIR)/final.gds

# $(call eco3_start_check,DEF,MANIFEST_PATH)
eco3_start_check = expected=$$(awk '$$2 == "$2" {print $$1}' $(ECO3_MANIFEST)); \
    actual=$$(sha256sum < $1 | cut -d' ' -f1); \
    if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
        echo "eco3: $1 is not $2 of release 1.3 (sha256 $$actual, manifest $$expected)"; exit 1; \
    fi

# ----------------------------------------------------------------------------
# Stage of each level
# ----------------------------------------------------------------------------
# The start DEF, the lane's views, its GDS and the earlier revision's nets
# count in the stamp but are no prerequisites, so that a released layout is
# never rebuilt from here. The stage fails if its start is not the released
# one, if a cell changed or a wire changed on a net whose connections did not,
# other than the nets that it rerouted for short M4 runs
# (flow/eco3_changes.py), or if its claims differ from the committed table.
# $(call eco3_level,LEVEL)
define eco3_level
$1_DIR   := $(FLOW_BUILD)/$1
$1_START := $(FLOW_BUILD)/$(ECO3_FROM_$1)/final.def
$1_CLAIMS := eco/$1_claims.tsv

$$($1_DIR)/settings.toml: $(ECO3_BASE_$1) flow/settings/$1.toml flow/eco_settings.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/eco_settings.py $(ECO3_BASE_$1) flow/settings/$1.toml $$@

$$($1_DIR)/settings.tcl: $$($1_DIR)/settings.toml flow/settings.py
	$(PYTHON) flow/settings.py $$< $$@

$$($1_DIR)/mapping.tcl: flow/settings/$1_mapping.toml flow/settings.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/settings.py $$< $$@

.PHONY: $1-start
$1-start: $(FLOW_BUILD)/$(ECO3_FROM_$1)/final.stamp
	@$$(call eco3_start_check,$$($1_START),$$($1_START))

$$($1_DIR)/final.stamp: $1-start flow/eco3.tcl flow/parallel_runs.py flow/eco3_changes.py flow/eco2_changes.py \
        flow/eco_changes.py flow/merge_gds.py flow/common.tcl $(FLOW_HOOKS) $$($1_DIR)/settings.tcl \
        $$($1_DIR)/settings.toml $$($1_DIR)/mapping.tcl constraints/$(ECO3_SDC_$1)_func.sdc \
        constraints/$(ECO3_SDC_$1)_shift.sdc constraints/$(ECO3_SDC_$1)_common.sdc $(ECO3_MANIFEST) $$($1_CLAIMS)
	@$$(STAMP) check $$@ $$(filter-out $1-start,$$^) $$($1_START) $(ECO3_CHAINS_$1) $(ECO3_VIEWS_$1) $(ECO3_RECHECK_$1) || { \
	    echo "flow: $1"; \
	    mkdir -p $$($1_DIR)/reports && \
	    $$(call router_env,$1,constraints/$(ECO3_SDC_$1)_func.sdc) FLOW_START=$$($1_START) \
	        FLOW_SHIFT_SDC=constraints/$(ECO3_SDC_$1)_shift.sdc FLOW_CHAINS=$(ECO3_CHAINS_$1) \
	        FLOW_RECHECK=$(ECO3_RECHECK_$1) \
	        timeout $(STAGE_TIME) $(ROUTER) flow/eco3.tcl > $$($1_DIR)/eco3.log 2>&1 \
	        || { tail -20 $$($1_DIR)/eco3.log; echo "flow: $1 failed, see $$($1_DIR)/eco3.log"; exit 1; }; \
	    grep -E '^eco3: (endpoint|at|antennas|new scan|peak_n|the link|run of|[0-9]+ (short|nets rerouted))|^(peak_n|read|block|1[6-9] ) ' \
	        $$($1_DIR)/eco3.log; \
	    $$(call merge_gds,$1,$$($1_DIR),$$($1_DIR)/settings.toml) || exit 1; \
	    $(PYTHON) flow/eco3_changes.py --start $$($1_START) --eco $$($1_DIR)/final.def \
	        --settings $$($1_DIR)/settings.toml --repaired $$($1_DIR)/repaired_nets.txt \
	        --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef --output $$($1_DIR)/reports/eco3_changes.txt || exit 1; \
	    diff $$($1_CLAIMS) $$($1_DIR)/claims.tsv \
	        || { echo "flow: the claims of this run differ from $$($1_CLAIMS)"; exit 1; }; \
	    $$(STAMP) write $$@ $$(filter-out $1-start,$$^) $$($1_START) $(ECO3_CHAINS_$1) $(ECO3_VIEWS_$1) $(ECO3_RECHECK_$1); }

$$($1_DIR)/final.def $$($1_DIR)/final.odb $$($1_DIR)/final.gds $$($1_DIR)/final.v $$($1_DIR)/scan_chains.tsv \
        $$($1_DIR)/repaired_nets.txt: $$($1_DIR)/final.stamp ;
endef
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_level,$(level))))

.PHONY: flow-eco3 flow-1100-eco3
flow-eco3: $(nts_eco3_DIR)/final.stamp
flow-1100-eco3: $(nts_1100_eco3_DIR)/final.stamp

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The rules of the start revision on ECO 3's layout, with the revision's own
# chain table. The check reads every claim table of the layout: ECO 2's gates
# stand in nts_eco3 too.
ECO3_CLAIMED_nts_eco3      := $(ECO2_CLAIMS) $(nts_eco3_CLAIMS)
ECO3_CLAIMED_nts_1100_eco3 := $(nts_1100_eco3_CLAIMS)

# $(call eco3_floorplan,LEVEL)
eco3_floorplan = $(PYTHON) flow/check_floorplan.py --settings $($1_DIR)/settings.toml \
    --def $($1_DIR)/final.def --chains $($1_DIR)/scan_chains.tsv \
    $(foreach table,$(ECO3_CLAIMED_$1),--claims $(table)) $(foreach lef,$(BLOCK_LEFS_$1),--lef $(lef))

.PHONY: flow-eco3-checks
flow-eco3-checks: $(nts_eco3_DIR)/final.stamp $(nts_1100_eco3_DIR)/final.stamp flow/check_floorplan.py
	$(call eco3_floorplan,nts_eco3)
	$(call eco3_floorplan,nts_1100_eco3)

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------
# The start check of each level must refuse a copy of its start DEF with one
# byte changed, and must name the manifest's checksum while doing so.
# $(call eco3_start_selftest,LEVEL)
define eco3_start_selftest
@mkdir -p $($1_DIR)/selftest
@cp $($1_START) $($1_DIR)/selftest/altered.def
@printf 'v' | dd of=$($1_DIR)/selftest/altered.def bs=1 count=1 conv=notrunc status=none
@if cmp -s $($1_START) $($1_DIR)/selftest/altered.def; then \
    echo "flow: the altered copy equals $($1_START)"; exit 1; fi
@if ( $(call eco3_start_check,$($1_DIR)/selftest/altered.def,$($1_START)) ) > $($1_DIR)/selftest/start.log 2>&1; then \
    echo "flow: $1's start check took an altered DEF"; exit 1; \
elif grep -q "is not $($1_START) of release 1.3 (sha256 [0-9a-f]*, manifest [0-9a-f]\{64\})" $($1_DIR)/selftest/start.log; then \
    cat $($1_DIR)/selftest/start.log; echo "flow: $1's start check refused the altered DEF as it must"; \
else \
    cat $($1_DIR)/selftest/start.log; echo "flow: $1's start check failed for another reason"; exit 1; \
fi
endef

.PHONY: flow-eco3-selftest
flow-eco3-selftest: $(FLOW_BUILD)/nts_eco2/final.stamp $(FLOW_BUILD)/nts_1100/final.stamp
	$(call eco3_start_selftest,nts_eco3)
	$(call eco3_start_selftest,nts_1100_eco3)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The claimed cells with their functions and changed nets, from the register
# block and the queue along the spine to the farthest scan link
ECO3_SPINE_AREA ?= 0 100 260 145

.PHONY: flow-eco3-pictures
flow-eco3-pictures: $(nts_eco3_DIR)/final.stamp $(nts_1100_eco3_DIR)/final.stamp flow/spare_picture.py
	@mkdir -p doc/images
	$(foreach level,$(ECO3_LEVELS),QT_QPA_PLATFORM=offscreen $(PYTHON) flow/spare_picture.py \
	    --def $($(level)_DIR)/final.def $(foreach lef,$(BLOCK_LEFS_$(level)),--lef $(lef)) \
	    --claims $($(level)_CLAIMS) --area "$(ECO3_SPINE_AREA)" --width 1600 \
	    --output doc/images/$(level)_claims.png &&) true

# ----------------------------------------------------------------------------
# Short M4 runs
# ----------------------------------------------------------------------------
# No changed or repaired net, nor on nts_eco3 a net of ECO 2, may face an M4
# wire on the next track over a run under 44 nm (M4.S.5 of the kit's deck).
ECO3_TECH_LEF  := $(ASAP7)/lef/asap7_tech_1x_201209.lef
ECO3_RUNS_CASE := tests/cases/eco3_short_runs.def

# $(call eco3_runs,LEVEL)
eco3_runs = $(PYTHON) flow/parallel_runs.py --def $($1_DIR)/final.def --lef $(ECO3_TECH_LEF) \
    --net-list $($1_DIR)/changed_nets.txt $(foreach list,$(ECO3_RECHECK_$1),--net-list $(list))

.PHONY: eco3-runs eco3-runs-selftest
eco3-runs: $(nts_eco3_DIR)/final.stamp $(nts_1100_eco3_DIR)/final.stamp flow/parallel_runs.py
	$(call eco3_runs,nts_eco3)
	$(call eco3_runs,nts_1100_eco3)

# The check must find the 22 nm and the 1 nm run of the case and pass over
# its 44 nm pair.
eco3-runs-selftest: flow/parallel_runs.py $(ECO3_RUNS_CASE)
	@mkdir -p $(FLOW_BUILD)/eco3_runs_selftest
	@if $(PYTHON) flow/parallel_runs.py --def $(ECO3_RUNS_CASE) --lef $(ECO3_TECH_LEF) \
	        --net field_n_3 --net spare_15_tielo_1_net --net run_a > $(FLOW_BUILD)/eco3_runs_selftest/check.log 2>&1; then \
	    cat $(FLOW_BUILD)/eco3_runs_selftest/check.log; echo "flow: the run check passed the case's short runs"; exit 1; \
	elif grep -qP '\t22\t_03657_\tfield_n_3$$' $(FLOW_BUILD)/eco3_runs_selftest/check.log \
	        && grep -qP '\t1\tspare_15_tielo_1_net\tnet10824$$' $(FLOW_BUILD)/eco3_runs_selftest/check.log \
	        && ! grep -q 'run_a' $(FLOW_BUILD)/eco3_runs_selftest/check.log; then \
	    cat $(FLOW_BUILD)/eco3_runs_selftest/check.log; echo "flow: the run check failed on the case's two short runs as it must"; \
	else \
	    cat $(FLOW_BUILD)/eco3_runs_selftest/check.log; echo "flow: the run check failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# DRC of unsampled windows
# ----------------------------------------------------------------------------
# The sign-off DRC draws a share of its windows. Each window that a level's
# changed nets cross and that its run left out is cut from the start's GDS
# and from ECO 3's, and the deck runs on both. Only markers that ECO 3 adds
# fail, because stock cells break several rules in every window.
ECO3_DRC_GRID ?= 58x25
ECO3_DRC_JOBS ?= 2

# $(call eco3_drc_windows,LEVEL)
define eco3_drc_windows
@mkdir -p $($1_DIR)/drc_windows
$(PYTHON) flow/drc_windows.py $(SIGNOFF_RUNS)/$1 --def $($1_DIR)/final.def \
    --net-list $($1_DIR)/changed_nets.txt --bare-ok --jobs 4 > $($1_DIR)/drc_windows/windows.txt \
    || { cat $($1_DIR)/drc_windows/windows.txt; exit 1; }
grep "^drc_windows: " $($1_DIR)/drc_windows/windows.txt
$(PYTHON) flow/drc_window_check.py --start $(FLOW_BUILD)/$(ECO3_FROM_$1)/final.gds --changed $($1_DIR)/final.gds \
    --grid $(ECO3_DRC_GRID) --deck $(ECO2_DRC_DECK) --jobs $(ECO3_DRC_JOBS) --threads $(THREADS) \
    --window-table $($1_DIR)/drc_windows/windows.txt --output $($1_DIR)/drc_windows
endef

.PHONY: eco3-drc-windows
eco3-drc-windows: $(nts_eco3_DIR)/final.stamp $(nts_1100_eco3_DIR)/final.stamp flow/drc_windows.py flow/drc_window_check.py
	$(call eco3_drc_windows,nts_eco3)
	$(call eco3_drc_windows,nts_1100_eco3)

# ----------------------------------------------------------------------------
# DRC of the repaired runs
# ----------------------------------------------------------------------------
# The deck runs on each window that holds a short run that the stage found,
# whether the sign-off run drew it or not. No marker may be new against the
# layout before the first ECO of the same masks: the ECO revision for
# nts_eco3, whose ECO 2 runs are mended too, and the grade's top for
# nts_1100_eco3.
ECO3_REPAIR_FROM_nts_eco3      := nts_eco
ECO3_REPAIR_FROM_nts_1100_eco3 := nts_1100

# $(call eco3_repair_windows,LEVEL): --window options of the runs' windows,
# by the midpoint of each run on the sign-off grid
eco3_repair_windows = $$(awk -F'\t' -v grid=$(ECO3_DRC_GRID) \
    '/^DIEAREA/ { split($$0, die, " "); split(grid, parts, "x"); x0 = die[3] / 1000; y0 = die[4] / 1000; \
                  width = (die[7] - die[3]) / 1000 / parts[1]; height = (die[8] - die[4]) / 1000 / parts[2]; nextfile } \
     FILENAME ~ /txt$$/ && FNR > 1 && NF == 9 { printf "--window %d,%d\n", (($$2 + $$3) / 2 - x0) / width, (($$4 + $$5) / 2 - y0) / height }' \
    $($1_DIR)/final.def $($1_DIR)/reports/eco3_short_runs.txt | sort -u)

# $(call eco3_drc_repair,LEVEL,EXTRA)
define eco3_drc_repair
windows="$(call eco3_repair_windows,$1)"; \
if [ -z "$$windows" ]; then echo "eco3: $1's stage found no short run"; exit 0; fi; \
echo "eco3: $1, windows of the repaired runs:" $$windows; \
$(PYTHON) flow/drc_window_check.py --start $(FLOW_BUILD)/$(ECO3_REPAIR_FROM_$1)/final.gds --changed $($1_DIR)/final.gds \
    --grid $(ECO3_DRC_GRID) --deck $(ECO2_DRC_DECK) --jobs $(ECO3_DRC_JOBS) --threads $(THREADS) \
    $$windows $2
endef

.PHONY: eco3-drc-repair eco3-drc-repair-selftest
eco3-drc-repair: $(nts_eco3_DIR)/final.stamp $(nts_1100_eco3_DIR)/final.stamp flow/drc_window_check.py
	@mkdir -p $(nts_eco3_DIR)/drc_repair $(nts_1100_eco3_DIR)/drc_repair
	@$(call eco3_drc_repair,nts_eco3,--output $(nts_eco3_DIR)/drc_repair)
	@$(call eco3_drc_repair,nts_1100_eco3,--output $(nts_1100_eco3_DIR)/drc_repair)

# The check must fail on window 6,13 of the grade with one M4 bar put back on
# the track that field_n_3 left, 22 nm beside the via pad of _03657_.
ECO3_DRC_PROBE := 40/0 68.893 131.088 68.993 131.112

eco3-drc-repair-selftest: $(nts_1100_eco3_DIR)/final.stamp flow/drc_window_check.py
	@mkdir -p $(nts_1100_eco3_DIR)/drc_repair/selftest
	@if $(PYTHON) flow/drc_window_check.py --start $(FLOW_BUILD)/nts_1100/final.gds --changed $(nts_1100_eco3_DIR)/final.gds \
	        --grid $(ECO3_DRC_GRID) --deck $(ECO2_DRC_DECK) --threads $(THREADS) --window 6,13 --add-box "$(ECO3_DRC_PROBE)" \
	        --output $(nts_1100_eco3_DIR)/drc_repair/selftest > $(nts_1100_eco3_DIR)/drc_repair/selftest/check.log 2>&1; then \
	    cat $(nts_1100_eco3_DIR)/drc_repair/selftest/check.log; echo "eco3: the DRC check passed an added M4 bar"; exit 1; \
	elif grep -q "^NEW 6,13 M4\.S\.5 " $(nts_1100_eco3_DIR)/drc_repair/selftest/check.log; then \
	    grep "^NEW" $(nts_1100_eco3_DIR)/drc_repair/selftest/check.log; echo "eco3: the DRC check failed as it must"; \
	else \
	    tail -5 $(nts_1100_eco3_DIR)/drc_repair/selftest/check.log; echo "eco3: the DRC check failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Change check
# ----------------------------------------------------------------------------
# Without its list of repaired nets, the change check of nts_eco3 must refuse
# the rerouted ECO 2 net fill_pair_3.
.PHONY: eco3-changes-selftest
eco3-changes-selftest: $(nts_eco3_DIR)/final.stamp flow/eco3_changes.py
	@mkdir -p $(nts_eco3_DIR)/selftest
	@if $(PYTHON) flow/eco3_changes.py --start $(nts_eco3_START) --eco $(nts_eco3_DIR)/final.def \
	        --settings $(nts_eco3_DIR)/settings.toml --lef $(ECO3_TECH_LEF) > $(nts_eco3_DIR)/selftest/changes.log 2>&1; then \
	    echo "flow: the change check took nts_eco3 without its repaired nets"; exit 1; \
	elif grep -q "^FAIL .* nets rerouted whose connections did not change, first.* fill_pair_3" $(nts_eco3_DIR)/selftest/changes.log; then \
	    grep "^FAIL" $(nts_eco3_DIR)/selftest/changes.log; echo "flow: the change check refused the unlisted repairs as it must"; \
	else \
	    tail -3 $(nts_eco3_DIR)/selftest/changes.log; echo "flow: the change check failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Repaired layouts
# ----------------------------------------------------------------------------
# The final DEFs of both levels after the repair of their short M4 runs, as
# their record gives them. The release run checks them before it signs off
# either level.
ECO3_REPAIR_MANIFEST := eco/eco3_repair.sha256

# $(call eco3_repair_check,DEF,MANIFEST_PATH)
eco3_repair_check = expected=$$(awk '$$2 == "$2" {print $$1}' $(ECO3_REPAIR_MANIFEST)); \
    actual=$$(sha256sum < $1 | cut -d' ' -f1); \
    if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
        echo "eco3: $1 is not $2 of the repair (sha256 $$actual, manifest $$expected)"; exit 1; \
    fi; \
    echo "eco3: $1 is $2 of the repair (sha256 $$actual)"

.PHONY: eco3-repair-check eco3-repair-check-selftest
eco3-repair-check: $(nts_eco3_DIR)/final.stamp $(nts_1100_eco3_DIR)/final.stamp
	@count=$$(grep -c '^[0-9a-f]\{64\}  ' $(ECO3_REPAIR_MANIFEST)); \
	if [ "$$count" -ne 2 ]; then echo "eco3: $(ECO3_REPAIR_MANIFEST) holds $$count checksums, not 2"; exit 1; fi
	@$(call eco3_repair_check,$(nts_eco3_DIR)/final.def,$(nts_eco3_DIR)/final.def)
	@$(call eco3_repair_check,$(nts_1100_eco3_DIR)/final.def,$(nts_1100_eco3_DIR)/final.def)

# The check must refuse a copy of each repaired DEF with one byte changed.
# $(call eco3_repair_selftest,LEVEL)
define eco3_repair_selftest
@mkdir -p $($1_DIR)/selftest
@cp $($1_DIR)/final.def $($1_DIR)/selftest/repaired_altered.def
@printf 'v' | dd of=$($1_DIR)/selftest/repaired_altered.def bs=1 count=1 conv=notrunc status=none
@if cmp -s $($1_DIR)/final.def $($1_DIR)/selftest/repaired_altered.def; then \
    echo "flow: the altered copy equals $($1_DIR)/final.def"; exit 1; fi
@if ( $(call eco3_repair_check,$($1_DIR)/selftest/repaired_altered.def,$($1_DIR)/final.def) ) \
        > $($1_DIR)/selftest/repair.log 2>&1; then \
    echo "flow: $1's repair check took an altered DEF"; exit 1; \
elif grep -q "is not $($1_DIR)/final.def of the repair (sha256 [0-9a-f]*, manifest [0-9a-f]\{64\})" $($1_DIR)/selftest/repair.log; then \
    cat $($1_DIR)/selftest/repair.log; echo "flow: $1's repair check refused the altered DEF as it must"; \
else \
    cat $($1_DIR)/selftest/repair.log; echo "flow: $1's repair check failed for another reason"; exit 1; \
fi
endef

eco3-repair-check-selftest: $(nts_eco3_DIR)/final.stamp $(nts_1100_eco3_DIR)/final.stamp
	$(call eco3_repair_selftest,nts_eco3)
	$(call eco3_repair_selftest,nts_1100_eco3)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# After the lane's run of each grade, whose report the top's run reads, and
# after both repaired DEFs are found equal to the repair's manifest and free
# of short M4 runs. The reference netlist is the fresh synthesis of ECO 3's
# RTL.
.PHONY: signoff-eco3 signoff-1100-eco3
signoff-eco3: signoff-lane flow-eco3 eco3-rtl eco3-synth eco3-repair-check eco3-runs
	$(PYTHON) flow/bump_sources.py $(nts_eco3_DIR)/final.def --check signoff/nts_eco3.toml
	signoff run signoff/nts_eco3.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_eco3

signoff-1100-eco3: signoff-lane-1100 flow-1100-eco3 eco3-rtl eco3-synth eco3-repair-check eco3-runs
	$(PYTHON) flow/bump_sources.py $(nts_1100_eco3_DIR)/final.def --check signoff/nts_1100_eco3.toml
	signoff run signoff/nts_1100_eco3.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_1100_eco3
