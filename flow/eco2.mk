# ============================================================================
# eco2.mk : revision ECO 2 of the block, on the ECO's routed layout
# ============================================================================
# Included by the Makefile after flow/eco.mk. The released RTL stays in rtl/.
# The patch in eco/ is applied to copies of the files that it touches, below
# $(ECO2_RTL), and ECO 2's design description names those copies.

ECO2_DIR   := $(FLOW_BUILD)/nts_eco2
ECO2_RTL   := build/eco2/rtl
ECO2_PATCH := eco/nts_eco2.patch

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------
ECO2_TOUCHED   := $(shell sed -n 's|^+++ b/||p' $(ECO2_PATCH))
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_RTL)/%,$(ECO2_TOUCHED))
ECO2_BLOCK_RTL := $(foreach file,$(BLOCK_RTL),$(if $(filter $(file),$(ECO2_TOUCHED)),$(patsubst rtl/%,$(ECO2_RTL)/%,$(file)),$(file)))

$(ECO2_RTL)/patch.stamp: $(ECO2_PATCH) $(ECO2_TOUCHED)
	@$(STAMP) check $@ $^ || { \
	    echo "eco2: patching $(ECO2_TOUCHED)"; \
	    rm -rf $(ECO2_RTL) && mkdir -p $(ECO2_RTL) && \
	    cp $(ECO2_TOUCHED) $(ECO2_RTL)/ && \
	    patch -p1 -d $(dir $(ECO2_RTL)) --no-backup-if-mismatch --quiet < $(ECO2_PATCH) || exit 1; \
	    $(STAMP) write $@ $^; }

$(ECO2_RTL_FILES): $(ECO2_RTL)/patch.stamp ;

# The simulator's file list with the patched copies in place
ECO2_SIM_RTL := $(foreach file,$(SIM_RTL),$(if $(filter $(file),$(ECO2_TOUCHED)),$(patsubst rtl/%,$(ECO2_RTL)/%,$(file)),$(file)))

.PHONY: eco2-rtl
eco2-rtl: $(ECO2_RTL)/patch.stamp

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The ECO revision's rules on ECO 2's layout, whose pins and cells are the
# ECO revision's. Only this check reads the claim table, so the base, the ECO
# revision and CI still hold every spare cell tied.
ECO2_CLAIMS := eco/nts_eco2_claims.tsv

.PHONY: flow-eco2-checks
flow-eco2-checks: $(ECO2_DIR)/final.stamp $(ECO2_CLAIMS) $(ECO2_DIR)/settings.toml flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py --settings $(ECO2_DIR)/settings.toml \
	    --def $(ECO2_DIR)/final.def --chains $(BLOCK_DIR)/scan_chains.tsv --claims $(ECO2_CLAIMS) \
	    $(foreach lef,$(BLOCK_LEFS_nts_eco),--lef $(lef))

# The claimed cells with their functions and changed nets, in the fill port
# area and the dispatch area, side by side at one scale
ECO2_FILL_AREA     ?= 255 115 315 145
ECO2_DISPATCH_AREA ?= 15 110 90 135

.PHONY: flow-eco2-pictures
flow-eco2-pictures: $(ECO2_DIR)/final.stamp $(ECO2_CLAIMS) flow/spare_picture.py
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(PYTHON) flow/spare_picture.py --def $(ECO2_DIR)/final.def \
	    $(foreach lef,$(BLOCK_LEFS_nts),--lef $(lef)) --claims $(ECO2_CLAIMS) \
	    --area "$(ECO2_DISPATCH_AREA)" --area "$(ECO2_FILL_AREA)" --width 1400 \
	    --output doc/images/nts_eco2_claims.png

# ----------------------------------------------------------------------------
# Release manifest
# ----------------------------------------------------------------------------
# ECO 2 starts from the ECO revision's final DEF of release 1.1 and refuses
# any other. Make brings the ECO revision up to date first, and a rebuild that
# drifted from the release then stops here.
ECO2_MANIFEST := eco/release_1.1.sha256
ECO2_START    := $(ECO_DIR)/final.def

# $(call eco2_start_check,DEF)
eco2_start_check = expected=$$(awk '$$2 == "$(ECO2_START)" {print $$1}' $(ECO2_MANIFEST)); \
    actual=$$(sha256sum < $1 | cut -d' ' -f1); \
    if [ -z "$$expected" ] || [ "$$actual" != "$$expected" ]; then \
        echo "eco2: $1 is not the ECO revision of release 1.1 (sha256 $$actual, manifest $$expected)"; exit 1; \
    fi

.PHONY: eco2-start manifest-check
eco2-start: $(ECO_DIR)/final.stamp
	@$(call eco2_start_check,$(ECO2_START))

# The final DEFs of the six layouts of release 1.3 against release 1.4's
# manifest, for the release run: a rebuild that drifted from the release
# stops here. The two ECO 3 layouts of that manifest are left out, since
# ECO 3's spacing repair changed them.
RELEASE_MANIFEST := eco/release_1.4.sha256
RELEASE_HELD     := grep '^[0-9a-f]\{64\}  ' $(RELEASE_MANIFEST) | grep -v -e '/nts_eco3/' -e '/nts_1100_eco3/'

manifest-check: $(LANE_DIR)/final.stamp $(BLOCK_DIR)/final.stamp $(ECO_DIR)/final.stamp $(ECO2_DIR)/final.stamp \
        $(FLOW_BUILD)/nts_lane_1100/final.stamp $(FLOW_BUILD)/nts_1100/final.stamp
	@count=$$($(RELEASE_HELD) | wc -l); \
	if [ "$$count" -ne 6 ]; then echo "manifest: $(RELEASE_MANIFEST) holds $$count checksums of release 1.3's layouts, not 6"; exit 1; fi
	$(RELEASE_HELD) | sha256sum -c -

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# ECO 2's settings are the ECO revision's with its own laid over them. The
# mapping of the fixes onto spare gates is read by the stage as Tcl.
BLOCK_LEFS_nts_eco2 := $(BLOCK_LEFS_nts)
BLOCK_LIBS_nts_eco2 := $(BLOCK_LIBS_nts)
BLOCK_GDS_nts_eco2  := $(BLOCK_GDS_nts)

$(ECO2_DIR)/settings.toml: flow/settings/nts.toml flow/settings/nts_eco.toml flow/settings/nts_eco2.toml \
        flow/eco_settings.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_settings.py flow/settings/nts.toml flow/settings/nts_eco.toml $(ECO2_DIR)/settings_eco.toml
	$(PYTHON) flow/eco_settings.py $(ECO2_DIR)/settings_eco.toml flow/settings/nts_eco2.toml $@

$(ECO2_DIR)/settings.tcl: $(ECO2_DIR)/settings.toml flow/settings.py
	$(PYTHON) flow/settings.py $< $@

$(ECO2_DIR)/mapping.tcl: flow/settings/nts_eco2_mapping.toml flow/settings.py
	@mkdir -p $(@D)
	$(PYTHON) flow/settings.py $< $@

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# The start DEF, the lane's views and its GDS count in the stamp but are no
# prerequisites, for the reason above. The stage fails if a cell changed or a
# wire changed on a net whose connections did not (flow/eco2_changes.py), or
# if its claims differ from the committed table.
ECO2_INPUTS := $(ECO2_START) $(LANE_VIEWS) $(LANE_DIR)/final.gds

$(ECO2_DIR)/final.stamp: eco2-start flow/eco2.tcl flow/eco2_changes.py flow/eco_changes.py flow/merge_gds.py \
        flow/common.tcl $(FLOW_HOOKS) $(ECO2_DIR)/settings.tcl $(ECO2_DIR)/settings.toml $(ECO2_DIR)/mapping.tcl \
        $(ECO_SDC) $(ECO2_MANIFEST) $(ECO2_CLAIMS)
	@$(STAMP) check $@ $(filter-out eco2-start,$^) $(ECO2_INPUTS) || { \
	    echo "flow: nts_eco2"; \
	    mkdir -p $(ECO2_DIR)/reports && \
	    $(call router_env,nts_eco2,constraints/nts_func.sdc) FLOW_START=$(ECO2_START) timeout $(STAGE_TIME) \
	        $(ROUTER) flow/eco2.tcl > $(ECO2_DIR)/eco2.log 2>&1 \
	        || { tail -20 $(ECO2_DIR)/eco2.log; echo "flow: nts_eco2 failed, see $(ECO2_DIR)/eco2.log"; exit 1; }; \
	    grep -E '^eco2: (endpoint|at|antennas)|^(fill|stall|block) ' $(ECO2_DIR)/eco2.log; \
	    grep -v '^#' $(ECO2_DIR)/claims.tsv | column -t -s "$$(printf '\t')"; \
	    $(call merge_gds,nts_eco2,$(ECO2_DIR),$(ECO2_DIR)/settings.toml) || exit 1; \
	    $(PYTHON) flow/eco2_changes.py --start $(ECO2_START) --eco $(ECO2_DIR)/final.def \
	        --settings $(ECO2_DIR)/settings.toml --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	        --output $(ECO2_DIR)/reports/eco2_changes.txt || exit 1; \
	    diff $(ECO2_CLAIMS) $(ECO2_DIR)/claims.tsv \
	        || { echo "flow: the claims of this run differ from $(ECO2_CLAIMS)"; exit 1; }; \
	    $(STAMP) write $@ $(filter-out eco2-start,$^) $(ECO2_INPUTS); }

$(ECO2_DIR)/final.def $(ECO2_DIR)/final.odb $(ECO2_DIR)/final.gds $(ECO2_DIR)/final.v: $(ECO2_DIR)/final.stamp ;

.PHONY: flow-eco2
flow-eco2: $(ECO2_DIR)/final.stamp

# ----------------------------------------------------------------------------
# Checks of the checks
# ----------------------------------------------------------------------------
# The start check must refuse a copy of the start DEF with one byte changed.
.PHONY: flow-eco2-selftest flow-eco2-changes-selftest
flow-eco2-selftest:
	@mkdir -p $(ECO2_DIR)/selftest
	@cp $(ECO2_START) $(ECO2_DIR)/selftest/altered.def
	@printf 'v' | dd of=$(ECO2_DIR)/selftest/altered.def bs=1 count=1 conv=notrunc status=none
	@if cmp -s $(ECO2_START) $(ECO2_DIR)/selftest/altered.def; then \
	    echo "flow: the altered copy equals $(ECO2_START)"; exit 1; fi
	@if ( $(call eco2_start_check,$(ECO2_DIR)/selftest/altered.def) ) > $(ECO2_DIR)/selftest/start.log 2>&1; then \
	    echo "flow: the start check took an altered DEF"; exit 1; \
	elif grep -q "is not the ECO revision of release 1.1" $(ECO2_DIR)/selftest/start.log; then \
	    cat $(ECO2_DIR)/selftest/start.log; echo "flow: the start check refused the altered DEF as it must"; \
	else \
	    cat $(ECO2_DIR)/selftest/start.log; echo "flow: the start check failed for another reason"; exit 1; \
	fi

# The change check must fail on a copy of the final DEF in which one wire of
# an untouched net is moved.
flow-eco2-changes-selftest: $(ECO2_DIR)/final.stamp
	@mkdir -p $(ECO2_DIR)/selftest
	@sed '/^    - query_valid /,/;$$/ s/+ ROUTED \(M[0-9]\) ( \([0-9]\)/+ ROUTED \1 ( 1\2/' \
	    $(ECO2_DIR)/final.def > $(ECO2_DIR)/selftest/stray_wire.def
	@if $(PYTHON) flow/eco2_changes.py --start $(ECO2_START) --eco $(ECO2_DIR)/selftest/stray_wire.def \
	        --settings $(ECO2_DIR)/settings.toml --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	        > $(ECO2_DIR)/selftest/changes.log 2>&1; then \
	    echo "flow: the change check passed a moved wire of query_valid"; exit 1; \
	elif grep -q "nets rerouted whose connections did not change, first query_valid" $(ECO2_DIR)/selftest/changes.log; then \
	    grep "^FAIL" $(ECO2_DIR)/selftest/changes.log; echo "flow: the change check failed as it must"; \
	else \
	    tail -5 $(ECO2_DIR)/selftest/changes.log; echo "flow: the change check failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# After the lane's run, whose report ECO 2's run reads as the blocks' do. The
# reference netlist is the fresh synthesis of the patched RTL.
.PHONY: signoff-eco2
signoff-eco2: signoff-lane flow-eco2 eco2-rtl eco2-synth
	$(PYTHON) flow/bump_sources.py $(ECO2_DIR)/final.def --check signoff/nts_eco2.toml
	signoff run signoff/nts_eco2.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_eco2

# ----------------------------------------------------------------------------
# DRC of unsampled windows
# ----------------------------------------------------------------------------
# The sign-off DRC draws a share of its windows. Each window that ECO 2's
# changed nets cross and that the run left out is cut from the ECO revision's
# GDS and from ECO 2's, and the deck runs on both. Only markers that ECO 2
# adds fail, because stock cells break several rules in every window. Give
# ECO2_DRC_WINDOWS (for example "26,13 27,13") to check those windows instead.
ECO2_DRC_RUN     ?= $(SIGNOFF_RUNS)/nts_eco2
ECO2_DRC_DIR     := $(ECO2_DIR)/drc_windows
ECO2_DRC_DECK    := $(ASAP7)/drc/asap7.lydrc
ECO2_DRC_GRID    ?= 58x25
ECO2_DRC_JOBS    ?= 2
ECO2_DRC_WINDOWS ?=

eco2_drc_check = $(PYTHON) flow/drc_window_check.py --start $(ECO_DIR)/final.gds --changed $(ECO2_DIR)/final.gds \
    --grid $(ECO2_DRC_GRID) --deck $(ECO2_DRC_DECK) --jobs $(ECO2_DRC_JOBS) --threads $(THREADS)

.PHONY: eco2-drc-windows eco2-drc-windows-selftest
eco2-drc-windows: $(ECO_DIR)/final.stamp $(ECO2_DIR)/final.stamp flow/drc_windows.py flow/drc_window_check.py
	@mkdir -p $(ECO2_DRC_DIR)
ifeq ($(strip $(ECO2_DRC_WINDOWS)),)
	$(PYTHON) flow/drc_windows.py $(ECO2_DRC_RUN) --def $(ECO2_DIR)/final.def \
	    --net-list $(ECO2_DIR)/changed_nets.txt --jobs 4 > $(ECO2_DRC_DIR)/windows.txt \
	    || { cat $(ECO2_DRC_DIR)/windows.txt; exit 1; }
	grep "^drc_windows: " $(ECO2_DRC_DIR)/windows.txt
	$(eco2_drc_check) --window-table $(ECO2_DRC_DIR)/windows.txt --output $(ECO2_DRC_DIR)
else
	$(eco2_drc_check) $(foreach window,$(ECO2_DRC_WINDOWS),--window $(window)) --output $(ECO2_DRC_DIR)
endif

# The check must fail on window 6,13 with one M2 square added 10 nm below
# the changed wire of spare_15_tielo_0_net (M2 at y 131.337 um). The square
# is 40 nm wide, because the deck drops a spacing marker that touches an
# edge of 36 nm or shorter.
ECO2_DRC_PROBE := 20/0 68.845 131.278 68.885 131.318

eco2-drc-windows-selftest: $(ECO_DIR)/final.stamp $(ECO2_DIR)/final.stamp flow/drc_window_check.py
	@mkdir -p $(ECO2_DRC_DIR)/selftest
	@if $(eco2_drc_check) --window 6,13 --add-box "$(ECO2_DRC_PROBE)" --output $(ECO2_DRC_DIR)/selftest \
	        > $(ECO2_DRC_DIR)/selftest/check.log 2>&1; then \
	    cat $(ECO2_DRC_DIR)/selftest/check.log; echo "eco2: the DRC window check passed an added M2 square"; exit 1; \
	elif grep -q "^NEW 6,13 M2\.S\." $(ECO2_DRC_DIR)/selftest/check.log; then \
	    grep "^NEW" $(ECO2_DRC_DIR)/selftest/check.log; echo "eco2: the DRC window check failed as it must"; \
	else \
	    tail -5 $(ECO2_DRC_DIR)/selftest/check.log; echo "eco2: the DRC window check failed for another reason"; exit 1; \
	fi
