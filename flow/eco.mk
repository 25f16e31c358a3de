# ============================================================================
# eco.mk : ECO revision of the block, from the routed base
# ============================================================================
# Included by the Makefile after flow/flow.mk. The ECO reads the base block's
# routed database and writes its own below $(ECO_DIR), so the base is built
# as before and the ECO runs again whenever the base's content changes.

ECO_DIR          := $(FLOW_BUILD)/nts_eco
ECO_SDC          := constraints/nts_func.sdc constraints/nts_common.sdc
BLOCK_LEFS_nts_eco := $(BLOCK_LEFS_nts)
BLOCK_LIBS_nts_eco := $(BLOCK_LIBS_nts)
BLOCK_GDS_nts_eco  := $(BLOCK_GDS_nts)

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The ECO's settings are the block's with its own changes laid over them.
$(ECO_DIR)/settings.toml: flow/settings/nts.toml flow/settings/nts_eco.toml flow/eco_settings.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_settings.py flow/settings/nts.toml flow/settings/nts_eco.toml $@

$(ECO_DIR)/settings.tcl: $(ECO_DIR)/settings.toml flow/settings.py
	$(PYTHON) flow/settings.py $< $@

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# The stage fails if it disturbs more cells than allowed or changes any wire
# that the moved pins do not explain (flow/eco_changes.py).
$(ECO_DIR)/final.stamp: $(BLOCK_DIR)/final.odb $(BLOCK_DIR)/final.def $(LANE_VIEWS) $(LANE_DIR)/final.gds \
        flow/eco.tcl flow/eco_changes.py flow/merge_gds.py flow/common.tcl $(FLOW_HOOKS) \
        $(ECO_DIR)/settings.tcl $(ECO_DIR)/settings.toml $(ECO_SDC)
	@$(STAMP) check $@ $^ || { \
	    echo "flow: nts_eco"; \
	    mkdir -p $(ECO_DIR)/reports && \
	    $(call router_env,nts_eco,constraints/nts_func.sdc) FLOW_BASE=$(BLOCK_DIR) timeout $(STAGE_TIME) \
	        $(ROUTER) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/eco.log; echo "flow: nts_eco failed, see $(ECO_DIR)/eco.log"; exit 1; }; \
	    grep -E '^eco: (port|at|antennas)|^(result|fill)_' $(ECO_DIR)/eco.log; \
	    $(call merge_gds,nts_eco,$(ECO_DIR),$(ECO_DIR)/settings.toml) || exit 1; \
	    $(PYTHON) flow/eco_changes.py --base $(BLOCK_DIR)/final.def --eco $(ECO_DIR)/final.def \
	        --settings $(ECO_DIR)/settings.toml --output $(ECO_DIR)/reports/eco_changes.txt || exit 1; \
	    $(STAMP) write $@ $^; }

# The floorplan rules on the ECO's layout, with the result pins on the east
# edge
.PHONY: flow-eco flow-eco-checks
flow-eco: $(ECO_DIR)/final.stamp

flow-eco-checks: $(ECO_DIR)/final.stamp flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py --settings $(ECO_DIR)/settings.toml \
	    --def $(ECO_DIR)/final.def --chains $(BLOCK_DIR)/scan_chains.tsv \
	    $(foreach lef,$(BLOCK_LEFS_nts_eco),--lef $(lef))

# The change check must fail on an ECO that moves a wire of a net whose pins
# stayed where they were.
.PHONY: flow-eco-selftest
flow-eco-selftest: $(ECO_DIR)/settings.toml
	@if $(PYTHON) flow/eco_changes.py --base tests/cases/eco_base.def --eco tests/cases/eco_stray_net.def \
	        --settings $(ECO_DIR)/settings.toml > $(ECO_DIR)/eco_selftest.log 2>&1; then \
	    echo "flow: the change check passed an ECO that moved the wire of query_valid"; exit 1; \
	elif grep -q "nets rerouted that the ECO does not touch, first query_valid" $(ECO_DIR)/eco_selftest.log; then \
	    grep "^FAIL" $(ECO_DIR)/eco_selftest.log; echo "flow: the change check failed as it must"; \
	else \
	    tail -5 $(ECO_DIR)/eco_selftest.log; echo "flow: the change check failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# After the lane's run, whose report the ECO's run reads as the block's does.
.PHONY: signoff-eco
signoff-eco: signoff-lane flow-eco
	$(PYTHON) flow/bump_sources.py $(ECO_DIR)/final.def --check signoff/nts_eco.toml
	signoff run signoff/nts_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/nts_eco

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The east end of the block before and after the ECO, down to the south edge
# where the base's result pins stand
SPINE_EAST ?= 430 0 574.56 160

.PHONY: flow-eco-pictures
flow-eco-pictures: $(BLOCK_DIR)/final.stamp $(ECO_DIR)/final.stamp flow/picture.tcl
	@mkdir -p doc/images
	$(call draw,$(BLOCK_DIR)/final.def,doc/images/nts_east.png,$(BLOCK_LEFS_nts),560,$(SPINE_EAST),M3 M4 M5)
	$(call draw,$(ECO_DIR)/final.def,doc/images/nts_eco_east.png,$(BLOCK_LEFS_nts),560,$(SPINE_EAST),M3 M4 M5)
