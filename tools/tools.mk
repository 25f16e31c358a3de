# ============================================================================
# tools.mk : the tools that run synthesis, layout and equivalence
# ============================================================================
# Included by the Makefile ahead of flow/flow.mk. Synthesis is gatesyn, the
# router is laypnr, which takes OpenROAD's commands, and equivalence is
# eqcheck. tools/README.rst gives their versions. The layout scripts reach
# laypnr's own commands only through the procs of router_hooks.tcl.

SYNTHESIS   := gatesyn
ROUTER      := laypnr -no_init -no_splash -exit
EQUIVALENCE := eqcheck
FLOW_HOOKS  := tools/router_hooks.tcl

FLOW_BUILD  ?= build/flow
THREADS     ?= 8
STAGE_TIME  ?= 3600
PYTHON      ?= python3
STAMP       := $(PYTHON) flow/stamp.py

ASAP7_LIBS  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MODELS := sim/fakeram7_256x32.sv sim/fakeram_256x128.sv

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# TOP is the level's top module where it is not the level's name (a speed
# grade), and SETTINGS the level's settings as Tcl where they name its cells.
# $(call run_synthesis,LEVEL,SOURCES,DEFINES,BLACKBOXES,EXTRA_LIBS[,TOP,SETTINGS])
define run_synthesis
@mkdir -p $(FLOW_BUILD)/$1/synth
@$(STAMP) check $@ $^ || { \
    echo "synthesis: $1"; \
    SYNTH_TOP=$(or $6,$1) SYNTH_SETTINGS="$7" SYNTH_SOURCES="$2" SYNTH_DEFINES="$3" SYNTH_BLACKBOXES="$4" \
    SYNTH_EXTRA_LIBS="$5" SYNTH_SDC=constraints/$1_func.sdc \
    SYNTH_NETLIST=$(FLOW_BUILD)/$1/synth.v SYNTH_REPORTS=$(FLOW_BUILD)/$1/synth \
    THREADS=$(THREADS) timeout $(STAGE_TIME) $(SYNTHESIS) tools/synth.tcl \
        > $(FLOW_BUILD)/$1/synth.log 2>&1 \
        || { tail -20 $(FLOW_BUILD)/$1/synth.log; echo "synthesis: $1 failed"; exit 1; }; \
    grep "FLOW-040" $(FLOW_BUILD)/$1/synth.log; \
    $(STAMP) write $@ $^; }
endef

$(FLOW_BUILD)/nts_lane/synth.stamp: $(LANE_RTL) tools/synth.tcl \
        constraints/nts_lane_func.sdc constraints/nts_lane_common.sdc
	$(call run_synthesis,nts_lane,$(LANE_RTL),$(LANE_DEFINES),,)

$(FLOW_BUILD)/nts/synth.stamp: $(BLOCK_RTL) tools/synth.tcl \
        constraints/nts_func.sdc constraints/nts_common.sdc $(FLOW_BUILD)/nts_lane/views/nts_lane_SS.lib
	$(call run_synthesis,nts,$(BLOCK_RTL),$(LANE_DEFINES),nts_lane,$(FLOW_BUILD)/nts_lane/views/nts_lane_SS.lib)

$(FLOW_BUILD)/%/synth.v: $(FLOW_BUILD)/%/synth.stamp ;

# ----------------------------------------------------------------------------
# Equivalence of the lane
# ----------------------------------------------------------------------------
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below. The
# scan outputs come off both designs, and scan_en is held at 0.
LANE_EQ := $(abspath $(shell realpath -m $(FLOW_BUILD)))/nts_lane/equivalence

.PHONY: lane-equivalence
lane-equivalence: $(FLOW_BUILD)/nts_lane/equivalence.stamp

$(FLOW_BUILD)/nts_lane/equivalence.stamp: $(FLOW_BUILD)/nts_lane/scan_stitch.v \
        $(FLOW_BUILD)/nts_lane/synth.stamp $(LANE_RTL) $(SRAM_MODELS) tools/eqcheck_lane.yaml tools/netlist_ports.py
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: nts_lane"; \
	    rm -rf $(LANE_EQ) && mkdir -p $(LANE_EQ)/inputs && \
	    timeout $(STAGE_TIME) $(SYNTHESIS) ref --top nts_lane --names verilog --ignore-assertions \
	        --threads $(THREADS) \
	        --lib $(ASAP7_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	        --blackbox fakeram7_256x32 --blackbox fakeram_256x128 \
	        --remove-port scan_out --findings $(LANE_EQ)/inputs/reference.findings \
	        -o $(LANE_EQ)/inputs/reference.v $(foreach define,$(LANE_DEFINES),-D $(define)) \
	        $(LANE_RTL) $(SRAM_MODELS) \
	        > $(LANE_EQ)/reference.log 2>&1 \
	        || { tail -20 $(LANE_EQ)/reference.log; exit 1; }; \
	    $(PYTHON) tools/netlist_ports.py --remove scan_out \
	        $(FLOW_BUILD)/nts_lane/scan_stitch.v $(LANE_EQ)/inputs/netlist.v && \
	    cp -r $(FLOW_BUILD)/nts_lane/synth/stages $(LANE_EQ)/inputs/stages && \
	    sed -e "s|@LIBS@|$(ASAP7_LIBS)|g" -e "s|@THREADS@|$(THREADS)|g" \
	        tools/eqcheck_lane.yaml > $(LANE_EQ)/job.yaml && \
	    cd $(LANE_EQ) && timeout $(STAGE_TIME) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -15 $(LANE_EQ)/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: nts_lane not proved (exit $$status)"; exit 1; fi; \
	    cd $(CURDIR) && $(STAMP) write $@ $^; }
