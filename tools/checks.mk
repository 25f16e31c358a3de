# ============================================================================
# checks.mk : laypnr and poppy runs of the project's own checks
# ============================================================================
# Included by the Makefile after checks/checks.mk, which names the inputs.
# laypnr takes OpenROAD's Tcl, and the scripts in checks/ keep to it.

CHECKS_ROUTER    ?= laypnr -no_init -no_splash -exit
CHECKS_SIMULATOR ?= poppy sim

# ----------------------------------------------------------------------------
# Estimated parasitics of the placed levels
# ----------------------------------------------------------------------------
# With CHECKS_INPUT=placed, each level's database gives its netlist and an
# estimate of its parasitics, in one session at SS.
CHECKS_INPUTS_placed_$(CHECKS_LANE_LEVEL) = $(FLOW_BUILD)/$(CHECKS_LANE_LEVEL)/$(CHECKS_LANE_STAGE).odb
CHECKS_INPUTS_placed_$(BLOCK_LEVEL) = $(FLOW_BUILD)/$(BLOCK_LEVEL)/$(CHECKS_BLOCK_STAGE).odb

$(CHECKS_BUILD)/placed/%.spef: $(CHECKS_BUILD)/placed/%.stamp ;
$(CHECKS_BUILD)/placed/%.v: $(CHECKS_BUILD)/placed/%.stamp ;

.PRECIOUS: $(CHECKS_BUILD)/placed/%.stamp $(CHECKS_BUILD)/placed/%.v $(CHECKS_BUILD)/placed/%.spef
$(CHECKS_BUILD)/placed/%.stamp: $(CHECKS_BUILD)/inputs/placed_%.txt checks/placed_parasitics.tcl \
        $(call checks_libraries,SS)
	@$(call checks_require,$(CHECKS_INPUTS_placed_$*))
	@mkdir -p $(@D)
	@echo "checks: estimated parasitics of $* from $(CHECKS_INPUTS_placed_$*)"
	@CHECKS_THREADS=$(CHECKS_THREADS) CHECKS_LIBRARIES="$(call checks_libraries,SS)" \
	    CHECKS_DATABASE=$(CHECKS_INPUTS_placed_$*) CHECKS_SPEF=$(@D)/$*.spef CHECKS_NETLIST=$(@D)/$*.v \
	    timeout $(CHECKS_TIME) $(CHECKS_ROUTER) checks/placed_parasitics.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; echo "checks: no estimated parasitics of $*"; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Flat timing sessions
# ----------------------------------------------------------------------------
# $(call checks_timing_rule,MODE,CORNER)
define checks_timing_rule
$(CHECKS_TIMING)/$1_$2.tsv: $(call checks_own,$(call checks_timing_inputs,$2)) \
        $(CHECKS_BUILD)/inputs/$1_$2.txt checks/flat_timing.tcl \
        constraints/$(CHECKS_CONSTRAINTS)_$1.sdc constraints/$(CHECKS_CONSTRAINTS)_common.sdc \
        $(call checks_libraries,$2)
	@$$(call checks_require,$(call checks_timing_inputs,$2))
	@mkdir -p $$(@D)
	@echo "flat timing: $1 mode at $2"
	@CHECKS_CORNER=$2 CHECKS_THREADS=$(CHECKS_THREADS) \
	    CHECKS_LIBRARIES="$(call checks_libraries,$2)" \
	    CHECKS_LANE_NETLIST=$(CHECKS_LANE_NETLIST) CHECKS_BLOCK_NETLIST=$(CHECKS_BLOCK_NETLIST) \
	    CHECKS_LANE_SPEF=$(CHECKS_LANE_SPEF) CHECKS_BLOCK_SPEF=$(CHECKS_BLOCK_SPEF) \
	    CHECKS_SDC=constraints/$(CHECKS_CONSTRAINTS)_$1.sdc CHECKS_FIGURES=$$@.tmp CHECKS_PATHS=$$(@D)/$1_$2_paths.rpt \
	    CHECKS_SINKS=$(if $(filter func_SS,$1_$2),$$(@D)/$1_$2_sinks.tsv) \
	    CHECKS_GATES=$(if $(and $(CHECKS_SRAM_GATES),$(filter func,$1)),$$(@D)/$1_$2_gates.tsv) \
	    timeout $(CHECKS_TIME) $(CHECKS_ROUTER) checks/flat_timing.tcl > $$(@D)/$1_$2.log 2>&1 \
	    || { tail -20 $$(@D)/$1_$2.log; echo "flat timing: FAIL the $1 session at $2 stopped"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach run,$(CHECKS_TIMING_RUNS),$(eval $(call checks_timing_rule,$(firstword $(subst _, ,$(run))),$(lastword $(subst _, ,$(run))))))

$(CHECKS_TIMING)/func_SS_sinks.tsv: $(CHECKS_TIMING)/func_SS.tsv ;
$(CHECKS_TIMING)/func_SS_gates.tsv: $(CHECKS_TIMING)/func_SS.tsv ;
$(CHECKS_TIMING)/func_FF_gates.tsv: $(CHECKS_TIMING)/func_FF.tsv ;

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The timer reads the constraints, so that their variables and collections
# resolve, and writes them back one port at a time.
CHECKS_INPUTS_ports = $(CHECKS_PORTS_NETLIST) $(CHECKS_PORTS_LANE)

$(CHECKS_PORTS)/ports.tsv $(CHECKS_PORTS)/units.txt: $(CHECKS_PORTS)/func.sdc ;

$(CHECKS_PORTS)/func.sdc: $(call checks_own,$(CHECKS_PORTS_NETLIST)) $(CHECKS_BUILD)/inputs/ports.txt \
        checks/port_budgets.tcl $(CHECKS_PORTS_SDC) $(call checks_libraries,SS)
	@$(call checks_require,$(CHECKS_INPUTS_ports) $(CHECKS_PORTS_SDC))
	@mkdir -p $(@D)
	@echo "port budgets: $(firstword $(CHECKS_PORTS_SDC)) on $(CHECKS_PORTS_NETLIST)"
	@CHECKS_THREADS=$(CHECKS_THREADS) CHECKS_LIBRARIES="$(call checks_libraries,SS) $(CHECKS_PORTS_LANE)" \
	    CHECKS_NETLIST=$(CHECKS_PORTS_NETLIST) CHECKS_SDC=$(firstword $(CHECKS_PORTS_SDC)) \
	    CHECKS_OUTPUT=$(@D) CHECKS_WRITTEN_SDC=$@.tmp CHECKS_PORT_GROUPS="$(CHECKS_PORT_GROUPS)" \
	    timeout $(CHECKS_TIME) $(CHECKS_ROUTER) checks/port_budgets.tcl > $(@D)/session.log 2>&1 \
	    || { tail -20 $(@D)/session.log; echo "ports: FAIL the timing session stopped"; exit 1; }
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The netlists run in four states from unknown, with the kit's RVT models read
# as libraries where they lie.
CHECKS_CELL_MODELS := $(foreach family,SIMPLE AO OA INVBUF,$(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_$(family)_RVT_TT_201020.v) \
                      $(CHECKS_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                      $(CHECKS_PLATFORM)/verilog/stdcell/empty.v

# $(call checks_scan_run,LANE_NETLIST)
checks_scan_run = timeout $(CHECKS_TIME) $(CHECKS_SIMULATOR) $1 $(CHECKS_BLOCK_SCAN) $(CHECKS_SCAN)/cells.v \
    $(SRAM_MODELS) $(foreach model,$(CHECKS_CELL_MODELS),-v $(model)) \
    checks/scan_shift_tb.sv -I $(CHECKS_SCAN) --timescale 1ns/1ps --top scan_shift_tb \
    --seed 1 --threads $(CHECKS_THREADS) -nospecify

.PHONY: checks-scan checks-selftest-scan
checks-scan: $(call checks_own,$(CHECKS_LANE_SCAN) $(CHECKS_BLOCK_SCAN))
	@$(call checks_scan_inputs,$(CHECKS_LANE_SCAN))
	@echo "scan shift: $(CHECKS_LANE_SCAN) in $(CHECKS_BLOCK_SCAN)"
	@$(call checks_scan_run,$(CHECKS_LANE_SCAN)) > $(CHECKS_SCAN)/run.log 2>&1; \
	status=$$?; \
	grep -E '^chain|^scan shift' $(CHECKS_SCAN)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^scan shift: PASS' $(CHECKS_SCAN)/run.log; then \
	    grep -q '^scan shift: FAIL' $(CHECKS_SCAN)/run.log \
	        || { tail -5 $(CHECKS_SCAN)/run.log; echo "scan shift: FAIL the simulation ended with exit $$status"; }; \
	    exit 1; \
	fi

# One flop of a lane chain bypassed must fail the shift of every lane copy.
checks-selftest-scan: $(call checks_own,$(CHECKS_LANE_SCAN) $(CHECKS_BLOCK_SCAN))
	@$(call checks_scan_inputs,$(CHECKS_LANE_SCAN))
	@mkdir -p $(CHECKS_CASES)
	@$(PYTHON) checks/break_chain.py --case tests/cases/scan_bypassed_flop.tsv \
	    --chains $(CHECKS_LANE_CHAINS) --netlist $(CHECKS_LANE_SCAN) --output $(CHECKS_CASES)/nts_lane_broken.v
	@$(call checks_expect_failure,scan,$(call checks_scan_run,$(CHECKS_CASES)/nts_lane_broken.v),chain 15 does not shift)

# ----------------------------------------------------------------------------
# Four-state reset of the netlists
# ----------------------------------------------------------------------------
# The x-check bench on the block's netlist with every lane copy, with the
# cell models of the scan shift. CHECKS_XNETLIST_ARGS=+core_reset_cycles=0
# leaves the core reset out, which must fail.
CHECKS_XNETLIST      := $(CHECKS_BUILD)/xnetlist
CHECKS_XNETLIST_ARGS ?=

# $(call checks_xnetlist_run,LANE_NETLIST,ARGS)
checks_xnetlist_run = timeout $(CHECKS_TIME) $(CHECKS_SIMULATOR) $1 $(CHECKS_BLOCK_SCAN) $(CHECKS_XNETLIST)/cells.v \
    $(SRAM_MODELS) $(foreach model,$(CHECKS_CELL_MODELS),-v $(model)) \
    $(SIM_XCHECK_BENCH) --timescale 1ns/1ps --top nts_xcheck_tb \
    --seed 1 --threads $(CHECKS_THREADS) -nospecify $2

.PHONY: checks-xnetlist checks-selftest-xnetlist
checks-xnetlist: $(call checks_own,$(CHECKS_LANE_SCAN) $(CHECKS_BLOCK_SCAN))
	@$(call checks_require,$(CHECKS_LANE_SCAN) $(CHECKS_BLOCK_SCAN))
	@mkdir -p $(CHECKS_XNETLIST)
	@$(PYTHON) checks/cell_models.py --kit $(CHECKS_PLATFORM)/verilog/stdcell \
	    --output $(CHECKS_XNETLIST)/cells.v $(CHECKS_LANE_SCAN) $(CHECKS_BLOCK_SCAN)
	@echo "netlist xcheck: $(CHECKS_LANE_SCAN) in $(CHECKS_BLOCK_SCAN)"
	@$(call checks_xnetlist_run,$(CHECKS_LANE_SCAN),$(CHECKS_XNETLIST_ARGS)) > $(CHECKS_XNETLIST)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call sim_verdict,$(CHECKS_XNETLIST)/run.log); then \
	    echo "netlist xcheck: PASS four states from unknown, no control output unknown after both resets"; \
	else \
	    grep -m 5 'is unknown at cycle' $(CHECKS_XNETLIST)/run.log || tail -5 $(CHECKS_XNETLIST)/run.log; \
	    echo "netlist xcheck: FAIL a control output unknown after both resets, or the run ended with exit $$status"; \
	    exit 1; \
	fi

# Without the core reset, a control output must stay unknown.
checks-selftest-xnetlist:
	@$(call checks_expect_failure,xnetlist,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
	    checks-xnetlist CHECKS_XNETLIST=$(CHECKS_CASES)/xnetlist CHECKS_XNETLIST_ARGS=+core_reset_cycles=0,\
	    query_credit is unknown at cycle)
