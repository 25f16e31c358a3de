# ============================================================================
# sim.mk : testbench runs in Verilator and poppy, model tests
# ============================================================================
# Included by the Makefile. Every output goes under $(SIM_BUILD).

SIM_BUILD   ?= build/tb
SIM_THREADS ?= 3
SIM_TIME    ?= 600
PYTHON      ?= python3
VERILATOR   ?= verilator
POPPY       ?= poppy

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
SIM_RTL := rtl/nts_pkg.sv $(filter-out rtl/nts_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := sim/fakeram7_256x32.sv sim/fakeram_256x128.sv

# The clock gate cell comes from the project's model where there is one,
# else from the kit's cell library, read as a library so that only the
# cells in use are compiled.
ifneq ($(wildcard sim/ICGx1_ASAP7_75t_R.sv),)
SIM_MODELS += sim/ICGx1_ASAP7_75t_R.sv
SIM_CELL_LIBRARY :=
else
SIM_CELL_LIBRARY := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
endif

SIM_BENCH := tb/nts_tb.sv
SIM_XCHECK_BENCH := tb/nts_xcheck_tb.sv
SIM_CASES := $(wildcard tests/cases/*.hex)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run name is a test, or a test and a seed joined by a dash
SIM_RUNS := workload latency fills errors backpressure enable core_reset \
            axi_reset registers random-1 random-2 random-3

sim_plusargs = +test=$(word 1,$(subst -, ,$1)) \
               $(if $(word 2,$(subst -, ,$1)),+seed=$(word 2,$(subst -, ,$1)))

# The last line that the bench prints must be BENCH PASS. The simulator's
# own report lines start with "- " and are skipped.
define sim_verdict
awk '/^- /{next} {last=$$0} /%Error|^ERROR|BENCH FAIL/{bad=1} \
     END{exit !(last=="BENCH PASS" && !bad)}' $1
endef

# NTS_SRAM_CHECK adds the bench's checks of the SRAM models' contents, which
# reach inside the design and so stay out of the sign-off command's runs.
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                   --timescale 1ns/1ps -j $(SIM_THREADS) --top-module nts_tb \
                   +define+NTS_SRAM_CHECK

# Verilator build of the bench: $1 binary, $2 RTL, $3 defines
sim_verilate = mkdir -p $(dir $1) && \
    timeout $(SIM_TIME) $(VERILATOR) $(VERILATOR_FLAGS) $3 -Mdir $(dir $1)obj -o ../nts_tb \
        $2 $(SIM_MODELS) $(SIM_CELL_LIBRARY) $(SIM_BENCH) > $(dir $1)build.log 2>&1 \
    || { tail -30 $(dir $1)build.log; exit 1; }

# ----------------------------------------------------------------------------
# Verilator, N = 16 and N = 8
# ----------------------------------------------------------------------------
# Verilator leaves its binary untouched when the sources have not changed, so
# the rules touch it to keep make from building it again.
.PHONY: sim sim-n8 sim-eco2 sim-eco3 sim-eco3-on-eco2 sim-poppy xcheck model-test cases-check \
        sim-b sim-b-sram sim-eco3-sram sim-b-sram-selftest xcheck-b xcheck-b-selftest

sim: $(SIM_RUNS:%=$(SIM_BUILD)/verilator/%.log)
	@$(PYTHON) -c "print('sim: $(words $(SIM_RUNS)) runs passed')"

sim-n8: $(SIM_RUNS:%=$(SIM_BUILD)/verilator_n8/%.log)
	@$(PYTHON) -c "print('sim-n8: $(words $(SIM_RUNS)) runs passed')"

$(SIM_BUILD)/verilator/nts_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	timeout $(SIM_TIME) $(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(@D)/obj -o ../nts_tb \
	    $(SIM_RTL) $(SIM_MODELS) $(SIM_CELL_LIBRARY) $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }
	@touch $@

$(SIM_BUILD)/verilator_n8/nts_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	timeout $(SIM_TIME) $(VERILATOR) $(VERILATOR_FLAGS) +define+NTS_MAC_COLUMNS=8 \
	    -Mdir $(@D)/obj -o ../nts_tb \
	    $(SIM_RTL) $(SIM_MODELS) $(SIM_CELL_LIBRARY) $(SIM_BENCH) > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Verilator, patched RTL of ECO 2 and ECO 3
# ----------------------------------------------------------------------------
# The file lists come from flow/eco2.mk and flow/eco3.mk, which the Makefile
# reads after this file, so they are expanded in the recipes only.
sim-eco2: $(SIM_RUNS:%=$(SIM_BUILD)/verilator_eco2/%.log)
	@$(PYTHON) -c "print('sim-eco2: $(words $(SIM_RUNS)) runs passed')"

sim-eco3: $(SIM_RUNS:%=$(SIM_BUILD)/verilator_eco3/%.log)
	@$(PYTHON) -c "print('sim-eco3: $(words $(SIM_RUNS)) runs passed')"

$(SIM_BUILD)/verilator_eco2/nts_tb: build/eco2/rtl/patch.stamp $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@$(call sim_verilate,$@,$(ECO2_SIM_RTL),+define+NTS_ECO2)
	@touch $@

$(SIM_BUILD)/verilator_eco3/nts_tb: build/eco3/rtl/patch.stamp $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@$(call sim_verilate,$@,$(ECO3_SIM_RTL),+define+NTS_ECO2 +define+NTS_ECO3)
	@touch $@

# ECO 3's bench on ECO 2's RTL, which has no queue peak. Every run must fail
# but the latency run, which sends one query at a time into an idle block, so
# that its peak stays 0. Each run goes on after its first failure
# (+keep_going), so that its log lists every check that fails.
SIM_PEAK_RUNS := $(filter-out latency,$(SIM_RUNS))

$(SIM_BUILD)/verilator_eco3_on_eco2/nts_tb: build/eco2/rtl/patch.stamp $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@$(call sim_verilate,$@,$(ECO2_SIM_RTL),+define+NTS_ECO2 +define+NTS_ECO3)
	@touch $@

sim-eco3-on-eco2: $(SIM_BUILD)/verilator_eco3_on_eco2/nts_tb $(SIM_CASES)
	@passed=""; \
	for run in $(SIM_PEAK_RUNS); do \
	    plusargs="+test=$${run%%-*}"; \
	    case $$run in *-*) plusargs="$$plusargs +seed=$${run#*-}";; esac; \
	    log=$(SIM_BUILD)/verilator_eco3_on_eco2/$$run.log; \
	    timeout 120 $< $$plusargs +keep_going +verilator+error+limit+1000 +period_ns=1 > $$log 2>&1; \
	    if $(call sim_verdict,$$log); then \
	        echo "eco3-on-eco2 $$run: passed"; passed="$$passed $$run"; \
	    else \
	        echo "eco3-on-eco2 $$run: failed, $$(grep -c '^\[cycle' $$log) checks"; \
	        grep '^\[cycle' $$log | sed 's/^/    /' | head -6; \
	    fi; \
	done; \
	if [ -n "$$passed" ]; then echo "sim-eco3-on-eco2: FAIL, passed on ECO 2's RTL:$$passed"; exit 1; fi; \
	echo "sim-eco3-on-eco2: every run failed on ECO 2's RTL"

# ----------------------------------------------------------------------------
# Verilator, revision B
# ----------------------------------------------------------------------------
# Revision B's sources are rtl/ with each file of rtl_b/ in its place, run at
# ECO 3's behaviour. Its builds and logs go under $(SIM_B_BUILD).
SIM_B_BUILD ?= build/tb-b
SIM_B_RTL   := $(foreach file,$(SIM_RTL),$(if $(wildcard rtl_b/$(notdir $(file))),rtl_b/$(notdir $(file)),$(file)))

sim-b: $(SIM_RUNS:%=$(SIM_B_BUILD)/verilator_b/%.log)
	@$(PYTHON) -c "print('sim-b: $(words $(SIM_RUNS)) runs passed')"

$(SIM_B_BUILD)/verilator_b/nts_tb: $(SIM_B_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@$(call sim_verilate,$@,$(SIM_B_RTL),+define+NTS_ECO2 +define+NTS_ECO3)
	@touch $@

# SRAM content checks
# Every Verilator build of this file holds them, so these are the runs of
# sim-eco3 and sim-b. They stay out of the sign-off runs.
sim-eco3-sram: sim-eco3
	@echo "sim-eco3-sram: SRAM contents checked in every run at ECO 3's behaviour"

sim-b-sram: sim-b
	@echo "sim-b-sram: SRAM contents checked in every run of revision B"

# The fills run on revision B with the latent banks' gates closed to fills
# must fail, and the SRAM content check must be among its failures, to show
# that the check is built in and reads the macros behind their gates.
SIM_B_SELFTEST       := $(SIM_B_BUILD)/sram_selftest
SIM_B_SELFTEST_PATCH := tests/cases/revb_fault_latent_gate_write.patch
SIM_B_SELFTEST_RTL   := $(patsubst rtl_b/%,$(SIM_B_SELFTEST)/rtl_b/%,$(SIM_B_RTL))

$(SIM_B_SELFTEST)/nts_tb: $(SIM_B_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_B_SELFTEST_PATCH)
	@rm -rf $(SIM_B_SELFTEST)/rtl_b && mkdir -p $(SIM_B_SELFTEST)
	@cp -r rtl_b $(SIM_B_SELFTEST)/rtl_b
	@patch -s -p1 -d $(SIM_B_SELFTEST) < $(SIM_B_SELFTEST_PATCH)
	@$(call sim_verilate,$@,$(SIM_B_SELFTEST_RTL),+define+NTS_ECO2 +define+NTS_ECO3)
	@touch $@

sim-b-sram-selftest: $(SIM_B_SELFTEST)/nts_tb $(SIM_CASES)
	@log=$(SIM_B_SELFTEST)/fills.log; \
	timeout 120 $< +test=fills +keep_going +period_ns=1 > $$log 2>&1; \
	if $(call sim_verdict,$$log); then \
	    echo "sim-b-sram-selftest: FAIL, the fills run passed with $(SIM_B_SELFTEST_PATCH)"; exit 1; \
	fi; \
	if ! grep -q 'SRAM words differ' $$log; then \
	    tail -8 $$log; echo "sim-b-sram-selftest: FAIL, the run failed but not on the SRAM contents"; exit 1; \
	fi; \
	grep -m 1 'SRAM words differ' $$log | sed 's/^/    /'; \
	echo "sim-b-sram-selftest: pass, the fills run failed on the SRAM contents with $(SIM_B_SELFTEST_PATCH)"

# Run rules, one set for each build, under $(SIM_BUILD) unless a folder is given
define sim_run_rule
$(or $2,$(SIM_BUILD))/$1/%.log: $(or $2,$(SIM_BUILD))/$1/nts_tb $(SIM_CASES)
	@start=$$$$(date +%s.%N); \
	timeout 120 $(or $2,$(SIM_BUILD))/$1/nts_tb $$(call sim_plusargs,$$*) +period_ns=1 > $$@.tmp 2>&1; \
	end=$$$$(date +%s.%N); \
	if $$(call sim_verdict,$$@.tmp); then \
	    mv $$@.tmp $$@; \
	    $(PYTHON) -c "print('$1 $$*: pass in %.1f s' % ($$$$end - $$$$start))"; \
	else \
	    mv $$@.tmp $$@.failed; tail -8 $$@.failed; echo "$1 $$*: FAIL"; exit 1; \
	fi
endef
$(eval $(call sim_run_rule,verilator))
$(eval $(call sim_run_rule,verilator_n8))
$(eval $(call sim_run_rule,verilator_eco2))
$(eval $(call sim_run_rule,verilator_eco3))
$(eval $(call sim_run_rule,verilator_b,$(SIM_B_BUILD)))

# ----------------------------------------------------------------------------
# poppy, four states
# ----------------------------------------------------------------------------
$(SIM_BUILD)/poppy/files.f: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_CELL_LIBRARY) > $@

sim-poppy: $(SIM_BUILD)/poppy/files.f
	@for run in $(SIM_RUNS); do \
	    plusargs="+test=$${run%%-*}"; \
	    case $$run in *-*) plusargs="$$plusargs +seed=$${run#*-}";; esac; \
	    timeout $(SIM_TIME) $(POPPY) sim -f $(SIM_BUILD)/poppy/files.f $(SIM_BENCH) \
	        --timescale 1ns/1ps --top nts_tb --seed 1 --threads $(SIM_THREADS) \
	        $$plusargs +period_ns=1 > $(SIM_BUILD)/poppy/$$run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && $(call sim_verdict,$(SIM_BUILD)/poppy/$$run.log); then \
	        echo "poppy $$run: pass"; \
	    else \
	        tail -8 $(SIM_BUILD)/poppy/$$run.log; echo "poppy $$run: FAIL (exit $$status)"; exit 1; \
	    fi; \
	done

# Both resets from an unknown state, and no control output left unknown.
# XCHECK_ARGS=+core_reset_cycles=0 leaves the core reset out, which must fail.
XCHECK_ARGS ?=

xcheck: $(SIM_BUILD)/poppy/files.f $(SIM_XCHECK_BENCH)
	@timeout $(SIM_TIME) $(POPPY) sim -f $(SIM_BUILD)/poppy/files.f $(SIM_XCHECK_BENCH) \
	    --timescale 1ns/1ps --top nts_xcheck_tb --seed 1 --threads $(SIM_THREADS) \
	    $(XCHECK_ARGS) > $(SIM_BUILD)/poppy/xcheck.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call sim_verdict,$(SIM_BUILD)/poppy/xcheck.log); then \
	    echo "xcheck: pass"; \
	else \
	    tail -20 $(SIM_BUILD)/poppy/xcheck.log; echo "xcheck: FAIL (exit $$status)"; exit 1; \
	fi

# The same check on revision B's RTL
$(SIM_B_BUILD)/poppy/files.f: $(SIM_B_RTL) $(SIM_MODELS) $(SIM_XCHECK_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_B_RTL) $(SIM_MODELS) $(SIM_CELL_LIBRARY) > $@

# $(call xcheck_b_run,ARGS,LOG)
xcheck_b_run = timeout $(SIM_TIME) $(POPPY) sim -f $(SIM_B_BUILD)/poppy/files.f $(SIM_XCHECK_BENCH) \
    --timescale 1ns/1ps --top nts_xcheck_tb --seed 1 --threads $(SIM_THREADS) $1 > $2 2>&1

xcheck-b: $(SIM_B_BUILD)/poppy/files.f $(SIM_XCHECK_BENCH)
	@$(call xcheck_b_run,$(XCHECK_ARGS),$(SIM_B_BUILD)/poppy/xcheck.log); \
	status=$$?; \
	if [ $$status -eq 0 ] && $(call sim_verdict,$(SIM_B_BUILD)/poppy/xcheck.log); then \
	    echo "xcheck-b: pass"; \
	else \
	    tail -20 $(SIM_B_BUILD)/poppy/xcheck.log; echo "xcheck-b: FAIL (exit $$status)"; exit 1; \
	fi

# Without the core reset, control outputs must be found unknown
xcheck-b-selftest: $(SIM_B_BUILD)/poppy/files.f $(SIM_XCHECK_BENCH)
	@log=$(SIM_B_BUILD)/poppy/xcheck_selftest.log; \
	$(call xcheck_b_run,+core_reset_cycles=0,$$log); \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'is unknown at cycle' $$log; then \
	    grep -m 1 'is unknown at cycle' $$log | sed 's/^/    /'; \
	    echo "xcheck-b-selftest: pass, the run without a core reset failed"; \
	else \
	    tail -8 $$log; echo "xcheck-b-selftest: FAIL, the run without a core reset ended with exit $$status"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Reference model and generated cases
# ----------------------------------------------------------------------------
model-test:
	@mkdir -p $(SIM_BUILD)
	$(PYTHON) model/nts_model.py
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider test_model.py

# The committed cases must be what the generator writes now. Other files in
# tests/cases belong to other tests and are not compared.
cases-check:
	@rm -rf $(SIM_BUILD)/cases && mkdir -p $(SIM_BUILD)/cases/tests $(SIM_BUILD)/cases/model
	@cp tests/gen_cases.py $(SIM_BUILD)/cases/tests/
	@cp model/nts_model.py $(SIM_BUILD)/cases/model/
	$(PYTHON) $(SIM_BUILD)/cases/tests/gen_cases.py > $(SIM_BUILD)/cases/gen.log
	@for file in $(SIM_BUILD)/cases/tests/cases/*; do \
	    cmp $$file tests/cases/$$(basename $$file) || exit 1; \
	done
	@echo "cases-check: tests/cases is up to date"
