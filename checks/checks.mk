# ============================================================================
# checks.mk : the project's own checks beside the sign-off command
# ============================================================================
# Included by the Makefile ahead of tools/checks.mk, which runs the router
# and the simulator on the inputs named here.

CHECKS_THREADS ?= 4
CHECKS_TIME    ?= 1800
SIGNOFF_RUNS   ?= build/signoff-runs
FLOW_BUILD     ?= build/flow
PYTHON         ?= python3

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------
# The base block or its ECO, which differ in the block's layout, sign-off run
# and pin edges. Each revision's checks write a folder of their own. The
# 1100 MHz grade and revision B have a lane, constraints, settings and bars of
# their own.
CHECKS_REVISION ?= base
ifeq ($(CHECKS_REVISION),base)
BLOCK_LEVEL           ?= nts
CHECKS_BUILD          ?= build/checks
CHECKS_BLOCK_SETTINGS ?= flow/settings/nts.toml
else ifeq ($(CHECKS_REVISION),eco)
BLOCK_LEVEL           ?= nts_eco
CHECKS_BUILD          ?= build/checks-eco
CHECKS_BLOCK_SETTINGS ?= $(FLOW_BUILD)/nts_eco/settings.toml
CHECKS_BLOCK_STAGE    ?= final
else ifeq ($(CHECKS_REVISION),eco2)
BLOCK_LEVEL           ?= nts_eco2
CHECKS_BUILD          ?= build/checks-eco2
CHECKS_BLOCK_SETTINGS ?= $(FLOW_BUILD)/nts_eco2/settings.toml
CHECKS_BLOCK_STAGE    ?= final
CHECKS_BLOCK_CLAIMS   ?= eco/nts_eco2_claims.tsv
CHECKS_XCHECK_ARGS    ?= SIM_RTL="$(ECO2_SIM_RTL)" SIM_BUILD=build/tb-eco2
else ifeq ($(CHECKS_REVISION),eco3)
BLOCK_LEVEL           ?= nts_eco3
CHECKS_BUILD          ?= build/checks-eco3
CHECKS_BLOCK_SETTINGS ?= $(FLOW_BUILD)/nts_eco3/settings.toml
CHECKS_BLOCK_STAGE    ?= final
CHECKS_BLOCK_CHAINS   ?= $(FLOW_BUILD)/nts_eco3/scan_chains.tsv
CHECKS_BLOCK_CLAIMS   ?= eco/nts_eco2_claims.tsv eco/nts_eco3_claims.tsv
CHECKS_XCHECK_ARGS    ?= SIM_RTL="$(ECO3_SIM_RTL)" SIM_BUILD=build/tb-eco3-xcheck
else ifeq ($(CHECKS_REVISION),1100_eco3)
CHECKS_LANE_LEVEL     ?= nts_lane_1100
BLOCK_LEVEL           ?= nts_1100_eco3
CHECKS_BUILD          ?= build/checks-1100-eco3
CHECKS_CONSTRAINTS    ?= nts_1100
CHECKS_LANE_SETTINGS  ?= flow/settings/nts_lane_1100.toml
CHECKS_BLOCK_SETTINGS ?= $(FLOW_BUILD)/nts_1100_eco3/settings.toml
CHECKS_BLOCK_CHAINS   ?= $(FLOW_BUILD)/nts_1100_eco3/scan_chains.tsv
CHECKS_BLOCK_CLAIMS   ?= eco/nts_1100_eco3_claims.tsv
CHECKS_XCHECK_ARGS    ?= SIM_RTL="$(patsubst rtl/%,$(GRADE_RTL)/%,$(ECO3_SIM_RTL))" SIM_BUILD=build/tb-g1100-eco3-xcheck
CHECKS_IR_LIMITS      ?= --lane-limit 1.0 --top-limit 2.0
CHECKS_PORTS_SDC      ?= constraints/nts_1100_func.sdc constraints/nts_1100_common.sdc
CHECKS_PORT_GROUPS    ?= query_* fill_* result_* s_axi_*
CHECKS_PORT_BUDGETS   ?= --budget query_=650:clk --budget fill_=500:clk --budget result_=500:clk \
                         --budget s_axi_=900:axi_clk --min-limit 0
CHECKS_ALL            ?= timing clock floorplan slvt ir scan ports xcheck xnetlist
else ifeq ($(CHECKS_REVISION),1100)
CHECKS_LANE_LEVEL     ?= nts_lane_1100
BLOCK_LEVEL           ?= nts_1100
CHECKS_BUILD          ?= build/checks-1100
CHECKS_CONSTRAINTS    ?= nts_1100
CHECKS_LANE_SETTINGS  ?= flow/settings/nts_lane_1100.toml
CHECKS_BLOCK_SETTINGS ?= flow/settings/nts_1100.toml
CHECKS_BLOCK_CHAINS   ?= $(FLOW_BUILD)/nts_1100/scan_chains.tsv
CHECKS_XCHECK_ARGS    ?= SIM_RTL="$(patsubst rtl/%,$(GRADE_RTL)/%,$(SIM_RTL))" SIM_BUILD=build/tb-g1100
CHECKS_IR_LIMITS      ?= --lane-limit 1.0 --top-limit 2.0
CHECKS_PORTS_SDC      ?= constraints/nts_1100_func.sdc constraints/nts_1100_common.sdc
CHECKS_PORT_GROUPS    ?= query_* fill_* result_* s_axi_*
CHECKS_PORT_BUDGETS   ?= --budget query_=650:clk --budget fill_=500:clk --budget result_=500:clk \
                         --budget s_axi_=900:axi_clk --min-limit 0
CHECKS_ALL            ?= timing clock floorplan slvt ir scan ports xcheck xnetlist
else ifeq ($(CHECKS_REVISION),b)
CHECKS_LANE_LEVEL     ?= nts_lane_b
BLOCK_LEVEL           ?= nts_b
CHECKS_BUILD          ?= build/checks-b
CHECKS_CONSTRAINTS    ?= nts_b
CHECKS_LANE_SETTINGS  ?= flow/settings/nts_lane_b.toml
CHECKS_BLOCK_SETTINGS ?= flow/settings/nts_b.toml
CHECKS_BLOCK_CHAINS   ?= $(FLOW_BUILD)/nts_b/scan_chains.tsv
CHECKS_CLOCK_GATES    ?= --settings flow/settings/nts_lane_b.toml
CHECKS_CLOCK_ARGS     ?= --srams 40
CHECKS_SRAM_GATES     ?= 40
CHECKS_XCHECK_ARGS    ?= SIM_RTL="$(SIM_B_RTL)" SIM_BUILD=build/tb-b-xcheck
CHECKS_IR_LIMITS      ?= --lane-limit 1.0 --top-limit 2.0
CHECKS_PORTS_SDC      ?= constraints/nts_b_func.sdc constraints/nts_b_common.sdc
CHECKS_PORT_GROUPS    ?= query_* fill_* result_* s_axi_*
CHECKS_PORT_BUDGETS   ?= --budget query_=650:clk --budget fill_=500:clk --budget result_=500:clk \
                         --budget s_axi_=900:axi_clk --min-limit 0
CHECKS_ALL            ?= timing clock enables floorplan slvt ir scan ports xcheck xnetlist
else
$(error CHECKS_REVISION must be base, eco, eco2, eco3, 1100, 1100_eco3 or b, not $(CHECKS_REVISION))
endif

# Lane level, constraints and lane settings where the revision names none
CHECKS_LANE_LEVEL    ?= nts_lane
CHECKS_CONSTRAINTS   ?= nts
CHECKS_LANE_SETTINGS ?= flow/settings/nts_lane.toml

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# final reads each level's whole sign-off run. placed reads the flow's
# databases of a stage, with parasitics estimated from the placement.
CHECKS_INPUT       ?= final
CHECKS_STAGE       ?= detail_place
CHECKS_LANE_STAGE  ?= $(CHECKS_STAGE)
CHECKS_BLOCK_STAGE ?= $(CHECKS_STAGE)
LANE_RUN     ?= $(SIGNOFF_RUNS)/$(CHECKS_LANE_LEVEL)
BLOCK_RUN    ?= $(SIGNOFF_RUNS)/$(BLOCK_LEVEL)

ifeq ($(CHECKS_INPUT),final)
CHECKS_LANE_NETLIST  ?= $(LANE_RUN)/layout/final.v
CHECKS_BLOCK_NETLIST ?= $(BLOCK_RUN)/layout/final.v
CHECKS_LANE_SPEF     ?= $(LANE_RUN)/parasitics/CORNER.spef
CHECKS_BLOCK_SPEF    ?= $(BLOCK_RUN)/parasitics/CORNER.spef
CHECKS_LANE_DEF      ?= $(LANE_RUN)/layout/final.def
CHECKS_BLOCK_DEF     ?= $(BLOCK_RUN)/layout/final.def
else ifeq ($(CHECKS_INPUT),placed)
CHECKS_LANE_NETLIST  ?= $(CHECKS_BUILD)/placed/$(CHECKS_LANE_LEVEL).v
CHECKS_BLOCK_NETLIST ?= $(CHECKS_BUILD)/placed/$(BLOCK_LEVEL).v
CHECKS_LANE_SPEF     ?= $(CHECKS_BUILD)/placed/$(CHECKS_LANE_LEVEL).spef
CHECKS_BLOCK_SPEF    ?= $(CHECKS_BUILD)/placed/$(BLOCK_LEVEL).spef
CHECKS_LANE_DEF      ?= $(FLOW_BUILD)/$(CHECKS_LANE_LEVEL)/$(CHECKS_LANE_STAGE).def
CHECKS_BLOCK_DEF     ?= $(FLOW_BUILD)/$(BLOCK_LEVEL)/$(CHECKS_BLOCK_STAGE).def
else
$(error CHECKS_INPUT must be final or placed, not $(CHECKS_INPUT))
endif

CHECKS_LANE_SCAN      ?= $(CHECKS_LANE_NETLIST)
CHECKS_BLOCK_SCAN     ?= $(CHECKS_BLOCK_NETLIST)
CHECKS_LANE_CHAINS    ?= $(FLOW_BUILD)/$(CHECKS_LANE_LEVEL)/scan_chains.tsv
CHECKS_BLOCK_CHAINS   ?= $(FLOW_BUILD)/nts/scan_chains.tsv
CHECKS_LANE_START_DEF ?= $(FLOW_BUILD)/$(CHECKS_LANE_LEVEL)/scan_swap.def
CHECKS_LANE_LEF       ?= $(FLOW_BUILD)/$(CHECKS_LANE_LEVEL)/views/$(CHECKS_LANE_LEVEL).lef
CHECKS_LANE_REPORT    ?= $(LANE_RUN)/report.json
CHECKS_BLOCK_REPORT   ?= $(BLOCK_RUN)/report.json

CHECKS_PLATFORM  := $(FLOW_HOME)/platforms/asap7
CHECKS_CELL_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(CHECKS_PLATFORM)/lef/fakeram7_256x32.lef $(CHECKS_PLATFORM)/lef/fakeram_256x128.lef

# Inputs from the flow and the sign-off runs are never remade here, so they
# are no prerequisites. A record of their names, sizes and times stands in
# for them, and a recipe names each missing one and fails.
checks_own     = $(filter $(CHECKS_BUILD)/%,$1)
checks_corners = $(foreach corner,$2,$(subst CORNER,$(corner),$1))

# $(call checks_require,FILES)
checks_require = missing=""; \
    for file in $1; do [ -e "$$file" ] || missing="$$missing $$file"; done; \
    if [ -n "$$missing" ]; then \
        for file in $$missing; do echo "missing: $$file"; done; exit 1; \
    fi

# A record is rewritten only when its inputs change: CHECKS_INPUTS_NAME.
.PRECIOUS: $(CHECKS_BUILD)/inputs/%.txt $(CHECKS_BUILD)/liberty/%.lib
$(CHECKS_BUILD)/inputs/%.txt: checks-force
	@mkdir -p $(@D)
	@stat -c '%n %s %Y' $(CHECKS_INPUTS_$*) 2>&1 | cmp -s - $@ \
	    || stat -c '%n %s %Y' $(CHECKS_INPUTS_$*) > $@ 2>&1 || true

.PHONY: checks-force
checks-force:

# ----------------------------------------------------------------------------
# Libraries of the timing sessions
# ----------------------------------------------------------------------------
# The kit's clock gates pass a clock edge only under a 'when' condition that
# the timer does not follow where the enable or the test enable is held at 1,
# which would leave the gated registers untimed in shift. Run-time copies of
# the sequential libraries drop that condition.
CHECKS_NLDM := $(CHECKS_PLATFORM)/lib/NLDM

$(CHECKS_BUILD)/liberty/%.lib: $(CHECKS_NLDM)/%.lib
	@mkdir -p $(@D)
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.tmp && mv $@.tmp $@

# $(call checks_libraries,CORNER)
checks_libraries = $(foreach vt,RVT LVT SLVT, \
                       $(CHECKS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz \
                       $(CHECKS_NLDM)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
                       $(CHECKS_NLDM)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
                       $(CHECKS_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
                       $(CHECKS_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib) \
                   $(CHECKS_NLDM)/fakeram7_256x32.lib $(CHECKS_NLDM)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Flat timing and the clock tree
# ----------------------------------------------------------------------------
# Sessions as MODE_CORNER, the functional mode first. The clock tree is
# measured in the functional session at SS.
CHECKS_TIMING_RUNS ?= func_SS func_FF shift_SS shift_FF
CHECKS_TIMING      := $(CHECKS_BUILD)/timing

# $(call checks_timing_inputs,CORNER)
checks_timing_inputs = $(CHECKS_LANE_NETLIST) $(CHECKS_BLOCK_NETLIST) \
                       $(call checks_corners,$(CHECKS_LANE_SPEF) $(CHECKS_BLOCK_SPEF),$1)
$(foreach run,$(CHECKS_TIMING_RUNS),$(eval CHECKS_INPUTS_$(run) = $$(call checks_timing_inputs,$(lastword $(subst _, ,$(run))))))

.PHONY: checks-timing checks-clock
checks-timing: $(CHECKS_TIMING_RUNS:%=$(CHECKS_TIMING)/%.tsv)
	@$(PYTHON) checks/timing_report.py \
	    $(foreach run,$(CHECKS_TIMING_RUNS),$(subst _,:,$(run)):$(CHECKS_TIMING)/$(run).tsv)

checks-clock: $(CHECKS_TIMING)/func_SS.tsv
	@$(PYTHON) checks/clock_tree.py --sinks $(CHECKS_TIMING)/func_SS_sinks.tsv $(CHECKS_CLOCK_ARGS)

# Where a revision gates its SRAM clocks (CHECKS_SRAM_GATES macros), the
# functional sessions also write the slack of each gate's enable.
.PHONY: checks-enables
checks-enables: $(CHECKS_TIMING)/func_SS.tsv $(CHECKS_TIMING)/func_FF.tsv
	@$(PYTHON) checks/sram_enables.py --setup $(CHECKS_TIMING)/func_SS_gates.tsv \
	    --hold $(CHECKS_TIMING)/func_FF_gates.tsv --expect $(CHECKS_SRAM_GATES)

# ----------------------------------------------------------------------------
# Floorplan and threshold voltages
# ----------------------------------------------------------------------------
.PHONY: checks-floorplan checks-slvt
checks-floorplan:
	@$(call checks_require,$(CHECKS_LANE_START_DEF) $(CHECKS_LANE_DEF) $(CHECKS_BLOCK_DEF) $(CHECKS_LANE_LEF) \
	    $(CHECKS_BLOCK_SETTINGS) $(CHECKS_BLOCK_CHAINS) $(CHECKS_LANE_CHAINS))
	@$(PYTHON) flow/check_floorplan.py --settings $(CHECKS_LANE_SETTINGS) --def $(CHECKS_LANE_DEF) \
	    --chains $(CHECKS_LANE_CHAINS) \
	    || { echo "floorplan: FAIL the lane breaks the rules of $(CHECKS_LANE_SETTINGS)"; exit 1; }
	@$(PYTHON) flow/check_floorplan.py --settings $(CHECKS_BLOCK_SETTINGS) --def $(CHECKS_BLOCK_DEF) \
	    --chains $(CHECKS_BLOCK_CHAINS) --lef $(CHECKS_LANE_LEF) \
	    $(foreach table,$(CHECKS_BLOCK_CLAIMS),--claims $(table)) \
	    || { echo "floorplan: FAIL the block breaks the rules of $(CHECKS_BLOCK_SETTINGS)"; exit 1; }
	$(if $(CHECKS_CLOCK_GATES),@$(PYTHON) flow/check_clock_gates.py $(CHECKS_CLOCK_GATES) --def $(CHECKS_BLOCK_DEF) \
	    --block nts_lane=$(CHECKS_LANE_DEF) \
	    || { echo "floorplan: FAIL the lane's SRAM clock gates break the rules"; exit 1; })
	@$(PYTHON) checks/floorplan_figures.py --lane-start $(CHECKS_LANE_START_DEF) \
	    --lane $(CHECKS_LANE_DEF) --block $(CHECKS_BLOCK_DEF) \
	    $(foreach lef,$(CHECKS_CELL_LEFS) $(CHECKS_LANE_LEF),--lef $(lef))

checks-slvt:
	@$(call checks_require,$(CHECKS_LANE_DEF) $(CHECKS_BLOCK_DEF))
	@$(PYTHON) checks/slvt_share.py --lane $(CHECKS_LANE_DEF) --block $(CHECKS_BLOCK_DEF) \
	    $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef))

# ----------------------------------------------------------------------------
# Static IR drop of both levels
# ----------------------------------------------------------------------------
.PHONY: checks-ir
checks-ir:
	@$(call checks_require,$(CHECKS_LANE_REPORT) $(CHECKS_BLOCK_REPORT))
	@$(PYTHON) checks/ir_drop.py --lane $(CHECKS_LANE_REPORT) --block $(CHECKS_BLOCK_REPORT) $(CHECKS_IR_LIMITS)

# ----------------------------------------------------------------------------
# Port budgets of the functional mode
# ----------------------------------------------------------------------------
# The sign-off command judges the fill and result ports at the 400 ps of the
# included limits and never at the ECO's own 500 ps, so this check holds the
# ECO's functional constraints to 500 ps. The lane is linked as its Liberty
# view, since only the block's ports are judged.
CHECKS_PORTS         ?= $(CHECKS_BUILD)/ports
CHECKS_PORTS_NETLIST ?= $(CHECKS_BLOCK_NETLIST)
CHECKS_PORTS_LANE    ?= $(FLOW_BUILD)/$(CHECKS_LANE_LEVEL)/views/$(CHECKS_LANE_LEVEL)_SS.lib
CHECKS_PORTS_SDC     ?= $(ECO_SDC)
CHECKS_PORT_GROUPS   ?= fill_* result_*

.PHONY: checks-ports
checks-ports: $(CHECKS_PORTS)/func.sdc
	@$(PYTHON) checks/port_budgets.py --sdc $(CHECKS_PORTS)/func.sdc \
	    --ports $(CHECKS_PORTS)/ports.tsv --units $(CHECKS_PORTS)/units.txt $(CHECKS_PORT_BUDGETS)

# ----------------------------------------------------------------------------
# Scan shift bench inputs
# ----------------------------------------------------------------------------
# The chain tables give each chain's length and order, and the wrappers map
# the netlists' other flavours onto the kit's RVT models.
CHECKS_SCAN := $(CHECKS_BUILD)/scan

# $(call checks_scan_inputs,LANE_NETLIST)
define checks_scan_inputs
$(call checks_require,$(CHECKS_LANE_CHAINS) $(CHECKS_BLOCK_CHAINS) $1 $(CHECKS_BLOCK_SCAN)); \
mkdir -p $(CHECKS_SCAN) && \
$(PYTHON) checks/scan_table.py --lane $(CHECKS_LANE_CHAINS) --block $(CHECKS_BLOCK_CHAINS) \
    --output $(CHECKS_SCAN)/scan_chains.svh && \
$(PYTHON) checks/cell_models.py --kit $(CHECKS_PLATFORM)/verilog/stdcell \
    --output $(CHECKS_SCAN)/cells.v $1 $(CHECKS_BLOCK_SCAN)
endef

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Each check runs on its own, and one line a check gives its verdict. A check
# that prints no verdict of its own has failed. The port budgets run in both
# revisions, because both read the same functional constraints.
CHECKS_ALL ?= timing clock floorplan slvt ir scan ports xcheck

.PHONY: checks
checks:
	@mkdir -p $(CHECKS_BUILD)/logs
	@failed=0; \
	for check in $(CHECKS_ALL); do \
	    target=checks-$$check; \
	    if [ $$check = xcheck ]; then target=xcheck; fi; \
	    log=$(CHECKS_BUILD)/logs/$$check.log; \
	    start=$$(date +%s); \
	    extra=""; if [ $$check = xcheck ]; then extra='$(CHECKS_XCHECK_ARGS)'; fi; \
	    eval $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $$target $$extra > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(grep -iE '^[a-z ]+: (pass|fail)' $$log | tail -1 | sed -E 's/^[a-z ]+: (pass|PASS|fail|FAIL) *//'); \
	    missing=$$(sed -n 's/^missing: //p' $$log | sort -u | tr '\n' ' '); \
	    if [ $$check = xcheck ] && [ -z "$$verdict" ]; then verdict="four states, no control output unknown after both resets"; fi; \
	    if [ $$status -eq 0 ] && grep -qiE '^[a-z ]+: pass' $$log; then \
	        result="PASS  $$verdict"; \
	    else \
	        failed=$$((failed + 1)); \
	        if [ -n "$$missing" ]; then result="FAIL  missing $$missing"; \
	        elif grep -qE '^[a-z ]+: FAIL' $$log; then result="FAIL  $$verdict"; \
	        else result="FAIL  no verdict (exit $$status), see $$log"; fi; \
	    fi; \
	    printf '%-10s %5ss  %s\n' $$check $$seconds "$$result"; \
	done; \
	echo "checks: $$(( $(words $(CHECKS_ALL)) - failed )) of $(words $(CHECKS_ALL)) passed, revision $(CHECKS_REVISION), inputs $(CHECKS_INPUT)"; \
	test $$failed -eq 0

# The same checks on the ECO revision, which reads its own sign-off run
.PHONY: checks-eco
checks-eco:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECKS_REVISION=eco

# And on revision ECO 2, whose four-state simulation runs the patched RTL
.PHONY: checks-eco2
checks-eco2:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECKS_REVISION=eco2

# And on both revisions ECO 3, whose chain tables and claims are their own
.PHONY: checks-eco3 checks-1100-eco3
checks-eco3:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECKS_REVISION=eco3

checks-1100-eco3:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECKS_REVISION=1100_eco3

# And on revision B, whose lane gates its SRAM clocks
.PHONY: checks-b
checks-b:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECKS_REVISION=b

# And on the 1100 MHz grade, whose lane, constraints and bars are its own. Its
# four-state simulation runs the grade's RTL and both routed netlists.
.PHONY: checks-1100
checks-1100:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks CHECKS_REVISION=1100

# ----------------------------------------------------------------------------
# Each check against a bad input
# ----------------------------------------------------------------------------
CHECKS_CASES := $(CHECKS_BUILD)/selftest

# $(call checks_expect_failure,NAME,COMMAND,TEXT): the command must fail and
# say TEXT
define checks_expect_failure
mkdir -p $(CHECKS_CASES); \
if $2 > $(CHECKS_CASES)/$1.log 2>&1; then \
    echo "selftest $1: FAIL the check passed its bad input"; exit 1; \
elif ! grep -q "$3" $(CHECKS_CASES)/$1.log; then \
    tail -5 $(CHECKS_CASES)/$1.log; echo "selftest $1: FAIL the check failed without '$3'"; exit 1; \
else \
    echo "selftest $1: failed as it must: $$(grep -m1 "$3" $(CHECKS_CASES)/$1.log)"; \
fi
endef

.PHONY: checks-selftest checks-selftest-files
checks-selftest: checks-selftest-files checks-selftest-scan
	@echo "checks-selftest: every check failed on its bad input"

# The port budgets are read on the block's synthesized netlist, which CI has.
# It and the lane's view are made here only where they are missing, because
# the test target runs this ahead of the early sign-off that builds them.
CHECKS_SELFTEST_NETLIST := $(FLOW_BUILD)/nts/synth.v
CHECKS_SELFTEST_LANE    := $(FLOW_BUILD)/nts_lane/views/nts_lane_SS.lib

# A copy of the functional constraints with the fill and result ports at
# 450 ps. The copy sources nts_common.sdc from its own folder, so that is
# copied beside it.
$(CHECKS_CASES)/ports_sdc/nts_func.sdc: constraints/nts_func.sdc constraints/nts_common.sdc
	@mkdir -p $(@D)
	@cp constraints/nts_common.sdc $(@D)/nts_common.sdc
	@sed -E '/fill|result/s/-max 500 /-max 450 /' constraints/nts_func.sdc > $@.tmp
	@test "$$(diff constraints/nts_func.sdc $@.tmp | grep -c '^>')" = 4 \
	    || { echo "selftest ports: FAIL the four fill and result budgets of 500 ps were not found"; exit 1; }
	@mv $@.tmp $@

checks-selftest-files: $(FLOW_BUILD)/nts_eco/settings.toml $(CHECKS_CASES)/ports_sdc/nts_func.sdc \
        $(filter-out $(wildcard $(CHECKS_SELFTEST_NETLIST) $(CHECKS_SELFTEST_LANE)),$(CHECKS_SELFTEST_NETLIST) $(CHECKS_SELFTEST_LANE))
	@$(call checks_expect_failure,timing,$(PYTHON) checks/timing_report.py \
	    func:SS:tests/cases/flat_timing_hold_miss.tsv,hold func SS)
	@$(call checks_expect_failure,timing_missing,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-timing \
	    CHECKS_INPUT=final CHECKS_TIMING_RUNS=func_SS LANE_RUN=$(CHECKS_CASES)/absent \
	    CHECKS_BUILD=$(CHECKS_CASES)/absent_build,missing: $(CHECKS_CASES)/absent)
	@$(call checks_expect_failure,clock,$(PYTHON) checks/clock_tree.py \
	    --sinks tests/cases/clock_sinks_skewed.tsv,clk skew 140.0 ps over 100)
	@$(call checks_expect_failure,floorplan,$(PYTHON) checks/floorplan_figures.py \
	    --block tests/cases/floorplan_wide_channel.def --lef tests/cases/floorplan_lane.lef,FAIL  channel width)
	@$(call checks_expect_failure,floorplan_pins,$(PYTHON) flow/check_floorplan.py \
	    --settings $(FLOW_BUILD)/nts_eco/settings.toml --def tests/cases/floorplan_result_south.def,\
	    result_valid of the result group stands on the south edge)
	@$(call checks_expect_failure,slvt,$(PYTHON) checks/slvt_share.py \
	    --lane tests/cases/slvt_lane.def --block tests/cases/slvt_block.def \
	    $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)),over 25%: lane)
	@$(call checks_expect_failure,ir,$(PYTHON) checks/ir_drop.py \
	    --lane tests/cases/ir_drop_lane.json --block tests/cases/ir_drop_top.json,over 3% per rail: VDD)
	@$(call checks_expect_failure,ir_missing,$(PYTHON) checks/ir_drop.py \
	    --lane tests/cases/ir_drop_lane.json --block tests/cases/ir_drop_no_figure.json,gives no ir_drop_pct)
	@$(call checks_expect_failure,ports,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-ports \
	    CHECKS_PORTS=$(CHECKS_CASES)/ports CHECKS_PORTS_NETLIST=$(CHECKS_SELFTEST_NETLIST) \
	    CHECKS_PORTS_LANE=$(CHECKS_SELFTEST_LANE) \
	    CHECKS_PORTS_SDC="$(CHECKS_CASES)/ports_sdc/nts_func.sdc $(CHECKS_CASES)/ports_sdc/nts_common.sdc",\
	    fill_tvalid input delay 450.0 ps)

# ----------------------------------------------------------------------------
# Bad inputs of the 1100 MHz grade
# ----------------------------------------------------------------------------
# The grade's own bars: SLVT at the top, each level's share of the IR drop,
# the query, AXI and min port budgets and the result pins under the grade's
# settings. The netlist x-check and the scan shift need the routed netlists.
CHECKS_GRADE_CASES := $(CHECKS_CASES)/g1100
CHECKS_GRADE_SDC   := $(CHECKS_GRADE_CASES)/ports_sdc

# A copy of the grade's functional constraints with the query budgets at
# 600 ps and the AXI inputs' min delay at 20 ps
$(CHECKS_GRADE_SDC)/nts_1100_func.sdc: constraints/nts_1100_func.sdc constraints/nts_1100_common.sdc
	@mkdir -p $(@D)
	@cp constraints/nts_1100_common.sdc $(@D)/nts_1100_common.sdc
	@sed -E -e '/query/s/-max 650 /-max 600 /' -e '/axi_inputs$$/s/-min 0 /-min 20 /' constraints/nts_1100_func.sdc > $@.tmp
	@test "$$(diff constraints/nts_1100_func.sdc $@.tmp | grep -c '^>')" = 3 \
	    || { echo "selftest ports: FAIL the two query budgets and the AXI min delay were not found"; exit 1; }
	@mv $@.tmp $@

# The cases of checks-selftest-files judge the scripts that the grade runs
# at the same bars, so they run here too.
.PHONY: checks-selftest-1100 checks-selftest-1100-files
checks-selftest-1100: checks-selftest-files checks-selftest-1100-files
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-selftest-scan checks-selftest-xnetlist \
	    CHECKS_REVISION=1100
	@echo "checks-selftest-1100: every check of the grade failed on its bad input"

checks-selftest-1100-files: $(CHECKS_GRADE_SDC)/nts_1100_func.sdc \
        $(filter-out $(wildcard $(CHECKS_SELFTEST_NETLIST) $(CHECKS_SELFTEST_LANE)),$(CHECKS_SELFTEST_NETLIST) $(CHECKS_SELFTEST_LANE))
	@$(call checks_expect_failure,slvt_top_1100,$(PYTHON) checks/slvt_share.py \
	    --lane tests/cases/slvt_lane_1100.def --block tests/cases/slvt_top_1100.def \
	    $(foreach lef,$(CHECKS_CELL_LEFS),--lef $(lef)),over 25%: top 33.3%)
	@$(call checks_expect_failure,ir_lane_1100,$(PYTHON) checks/ir_drop.py \
	    --lane tests/cases/ir_drop_lane_1100.json --block tests/cases/ir_drop_top_1100.json \
	    --lane-limit 1.0 --top-limit 2.0,lane VDD 1.050% over 1.0%)
	@$(call checks_expect_failure,ir_top_1100,$(PYTHON) checks/ir_drop.py \
	    --lane tests/cases/ir_drop_lane_1100.json --block tests/cases/ir_drop_top_1100.json \
	    --lane-limit 1.0 --top-limit 2.0,top VSS 2.050% over 2.0%)
	@$(call checks_expect_failure,floorplan_pins_1100,$(PYTHON) flow/check_floorplan.py \
	    --settings flow/settings/nts_1100.toml --def tests/cases/floorplan_result_south.def,\
	    result_valid of the result group stands on the south edge)
	@$(call checks_expect_failure,ports_query_1100,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	    checks-ports CHECKS_REVISION=1100 CHECKS_BUILD=$(CHECKS_GRADE_CASES)/build \
	    CHECKS_PORTS=$(CHECKS_GRADE_CASES)/ports CHECKS_PORTS_NETLIST=$(CHECKS_SELFTEST_NETLIST) \
	    CHECKS_PORTS_LANE=$(CHECKS_SELFTEST_LANE) \
	    CHECKS_PORTS_SDC="$(CHECKS_GRADE_SDC)/nts_1100_func.sdc $(CHECKS_GRADE_SDC)/nts_1100_common.sdc",\
	    query_valid input delay 600.0 ps under 650 ps)
	@$(call checks_expect_failure,ports_min_1100,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	    checks-ports CHECKS_REVISION=1100 CHECKS_BUILD=$(CHECKS_GRADE_CASES)/build \
	    CHECKS_PORTS=$(CHECKS_GRADE_CASES)/ports CHECKS_PORTS_NETLIST=$(CHECKS_SELFTEST_NETLIST) \
	    CHECKS_PORTS_LANE=$(CHECKS_SELFTEST_LANE) \
	    CHECKS_PORTS_SDC="$(CHECKS_GRADE_SDC)/nts_1100_func.sdc $(CHECKS_GRADE_SDC)/nts_1100_common.sdc",\
	    s_axi_awvalid min input delay 20.0 ps over 0 ps)

# ----------------------------------------------------------------------------
# Bad inputs of revision B
# ----------------------------------------------------------------------------
# Revision B's own bars: every SRAM clock pin reached through its gate, the
# query, AXI and min port budgets under its constraints, each level's share of
# the IR drop, the near spare clusters and the lane's SRAM clock gates. The
# scan shift and the netlist x-check break revision B's routed netlists.
CHECKS_B_CASES := $(CHECKS_CASES)/b
CHECKS_B_SDC   := $(CHECKS_B_CASES)/ports_sdc
CHECKS_B_NETLIST := $(FLOW_BUILD)/nts_b/synth.v
CHECKS_B_LANE    := $(FLOW_BUILD)/nts_lane_b/views/nts_lane_b_SS.lib

# A copy of revision B's functional constraints with the query budgets at
# 600 ps and the AXI inputs' min delay at 20 ps
$(CHECKS_B_SDC)/nts_b_func.sdc: constraints/nts_b_func.sdc constraints/nts_b_common.sdc
	@mkdir -p $(@D)
	@cp constraints/nts_b_common.sdc $(@D)/nts_b_common.sdc
	@sed -E -e '/query/s/-max 650 /-max 600 /' -e '/axi_inputs$$/s/-min 0 /-min 20 /' constraints/nts_b_func.sdc > $@.tmp
	@test "$$(diff constraints/nts_b_func.sdc $@.tmp | grep -c '^>')" = 3 \
	    || { echo "selftest ports: FAIL the two query budgets and the AXI min delay were not found"; exit 1; }
	@mv $@.tmp $@

.PHONY: checks-selftest-b checks-selftest-b-files
checks-selftest-b: checks-selftest-files checks-selftest-b-files flow-block-b-check-selftest flow-lane-b-check-selftest
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-selftest-scan checks-selftest-xnetlist \
	    CHECKS_REVISION=b
	@echo "checks-selftest-b: every check of revision B failed on its bad input"

checks-selftest-b-files: $(CHECKS_B_SDC)/nts_b_func.sdc
	@$(call checks_require,$(CHECKS_B_NETLIST) $(CHECKS_B_LANE))
	@$(call checks_expect_failure,clock_sram_b,$(PYTHON) checks/clock_tree.py \
	    --sinks tests/cases/clock_sinks_sram_missing.tsv --srams 5,clk reaches 4 SRAM clock pins)
	@$(call checks_expect_failure,enables_hold_b,$(PYTHON) checks/sram_enables.py --expect 5 \
	    --setup tests/cases/sram_enables_SS.tsv --hold tests/cases/sram_enables_FF_hold_miss.tsv,u_weight.u_gate.u_icg/ENA hold at FF misses by 3.0 ps)
	@$(call checks_expect_failure,enables_ungated_b,$(PYTHON) checks/sram_enables.py --expect 5 \
	    --setup tests/cases/sram_enables_SS_ungated.tsv --hold tests/cases/sram_enables_FF_hold_miss.tsv,g_latent\[2\].u_bank.u_ram has no clock gate beside it)
	@$(call checks_expect_failure,ir_lane_b,$(PYTHON) checks/ir_drop.py \
	    --lane tests/cases/ir_drop_lane_1100.json --block tests/cases/ir_drop_top_1100.json \
	    --lane-limit 1.0 --top-limit 2.0,lane VDD 1.050% over 1.0%)
	@$(call checks_expect_failure,ports_query_b,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	    checks-ports CHECKS_REVISION=b CHECKS_BUILD=$(CHECKS_B_CASES)/build \
	    CHECKS_PORTS=$(CHECKS_B_CASES)/ports CHECKS_PORTS_NETLIST=$(CHECKS_B_NETLIST) CHECKS_PORTS_LANE=$(CHECKS_B_LANE) \
	    CHECKS_PORTS_SDC="$(CHECKS_B_SDC)/nts_b_func.sdc $(CHECKS_B_SDC)/nts_b_common.sdc",\
	    query_valid input delay 600.0 ps under 650 ps)
	@$(call checks_expect_failure,ports_min_b,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	    checks-ports CHECKS_REVISION=b CHECKS_BUILD=$(CHECKS_B_CASES)/build \
	    CHECKS_PORTS=$(CHECKS_B_CASES)/ports CHECKS_PORTS_NETLIST=$(CHECKS_B_NETLIST) CHECKS_PORTS_LANE=$(CHECKS_B_LANE) \
	    CHECKS_PORTS_SDC="$(CHECKS_B_SDC)/nts_b_func.sdc $(CHECKS_B_SDC)/nts_b_common.sdc",\
	    s_axi_awvalid min input delay 20.0 ps over 0 ps)

include checks/revb.mk
