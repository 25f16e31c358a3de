# ============================================================================
# revb_power.mk : SRAM clock counts and power tables of revision B
# ============================================================================
# Included by the Makefile after tools/sim.mk and flow/flow.mk. poppy runs
# the bench's workload on revision B's RTL with a counter bound into every
# SRAM wrapper, and the tables read the sign-off runs' power folders.
# The counters print after the bench's verdict, so the verdict is read
# from the log without their lines.

POWER_B_BUILD ?= build/power-b
POWER_B_LANE_BEFORE ?= $(SIGNOFF_RUNS)/nts_lane
POWER_B_LANE_AFTER  ?= $(SIGNOFF_RUNS)/nts_lane_b
POWER_B_TOP_BEFORE  ?= $(SIGNOFF_RUNS)/nts_eco3
POWER_B_TOP_AFTER   ?= $(SIGNOFF_RUNS)/nts_b

.PHONY: power-b power-b-counts

power-b-counts: $(POWER_B_BUILD)/counts.log

$(POWER_B_BUILD)/counts.log: $(SIM_B_BUILD)/poppy/files.f $(SIM_BENCH) flow/sram_clock_counts.sv $(SIM_CASES)
	@mkdir -p $(@D)
	@timeout $(SIM_TIME) $(POPPY) sim -f $< $(SIM_BENCH) flow/sram_clock_counts.sv \
	    +define+NTS_ECO2 +define+NTS_ECO3 --timescale 1ns/1ps --top nts_tb --seed 1 \
	    --threads $(SIM_THREADS) +test=workload +period_ns=1 > $@.tmp 2>&1; \
	status=$$?; \
	grep -v '^SRAM_CLOCK' $@.tmp > $(@D)/bench.log; \
	if [ $$status -eq 0 ] && $(call sim_verdict,$(@D)/bench.log); then \
	    mv $@.tmp $@; echo "power-b-counts: $$(grep -c '^SRAM_CLOCK' $@) SRAMs counted"; \
	else \
	    tail -8 $@.tmp; echo "power-b-counts: FAIL (exit $$status)"; exit 1; \
	fi

power-b: $(POWER_B_BUILD)/counts.log flow/power_groups.py
	@$(PYTHON) flow/power_groups.py \
	    --run nts_lane=$(POWER_B_LANE_BEFORE) --run nts_lane_b=$(POWER_B_LANE_AFTER) \
	    --run nts_eco3=$(POWER_B_TOP_BEFORE) --run nts_b=$(POWER_B_TOP_AFTER) \
	    --netlist nts_lane=$(FLOW_BUILD)/nts_lane/final.v \
	    --netlist nts_lane_b=$(FLOW_BUILD)/nts_lane_b/final.v \
	    --lane nts_eco3=nts_lane --lane nts_b=nts_lane_b \
	    --counts $< > $(POWER_B_BUILD)/power.txt
	@cat $(POWER_B_BUILD)/power.txt
