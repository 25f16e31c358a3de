# ============================================================================
# eco.mk : eqcheck proof of the ECO block against the base block
# ============================================================================
# Included by the Makefile after flow/eco.mk. The reference is written by
# gatesyn ref from the base block's routed netlist, with the lane as a black
# box whose ports come from its RTL, and the ECO's routed netlist is proved
# against it register by register. Filler and tap cells have no function and
# no Liberty view, so both netlists lose them first.

ECO_EQ      := $(abspath $(shell realpath -m $(FLOW_BUILD)))/nts_eco/equivalence
ECO_EQ_LIBS := $(foreach vt,RVT LVT,$(foreach family,SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                   --lib $(ASAP7_LIBS)/asap7sc7p5t_$(family)))
ECO_LANE_PORTS := rtl/nts_pkg.sv rtl/nts_lane.sv

# $(call eco_logic_cells,NETLIST,OUTPUT)
eco_logic_cells = grep -vE '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$' $1 > $2

# $(call eco_prove,FOLDER): exit status of eqcheck in FOLDER
eco_prove = sed -e "s|@LIBS@|$(ASAP7_LIBS)|g" -e "s|@THREADS@|$(THREADS)|g" tools/eqcheck_eco.yaml > $1/job.yaml && \
    cd $1 && timeout $(STAGE_TIME) $(EQUIVALENCE) --config job.yaml > run.log 2>&1

.PHONY: eco-equivalence eco-equivalence-selftest
eco-equivalence: $(ECO_DIR)/equivalence.stamp

$(ECO_DIR)/equivalence.stamp: $(BLOCK_DIR)/final.v $(ECO_DIR)/final.v $(ECO_LANE_PORTS) tools/eqcheck_eco.yaml
	@$(STAMP) check $@ $^ || { \
	    echo "equivalence: nts_eco against nts"; \
	    rm -rf $(ECO_EQ) && mkdir -p $(ECO_EQ)/inputs && \
	    $(call eco_logic_cells,$(BLOCK_DIR)/final.v,$(ECO_EQ)/inputs/base.v) && \
	    $(call eco_logic_cells,$(ECO_DIR)/final.v,$(ECO_EQ)/inputs/netlist.v) && \
	    timeout $(STAGE_TIME) $(SYNTHESIS) ref --top nts --names verilog --threads $(THREADS) \
	        $(ECO_EQ_LIBS) --blackbox nts_lane --findings $(ECO_EQ)/inputs/reference.findings \
	        -o $(ECO_EQ)/inputs/reference.v $(ECO_LANE_PORTS) $(ECO_EQ)/inputs/base.v \
	        > $(ECO_EQ)/reference.log 2>&1 \
	        || { tail -20 $(ECO_EQ)/reference.log; exit 1; }; \
	    ( $(call eco_prove,$(ECO_EQ)) ); \
	    status=$$?; tail -3 $(ECO_EQ)/run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: nts_eco not proved (exit $$status)"; exit 1; fi; \
	    $(STAMP) write $@ $^; }

# Two result bits swapped in a copy of the ECO netlist must fail the proof.
eco-equivalence-selftest: $(ECO_DIR)/equivalence.stamp
	@rm -rf $(ECO_EQ)/swapped && mkdir -p $(ECO_EQ)/swapped/inputs
	@cp $(ECO_EQ)/inputs/reference.v $(ECO_EQ)/inputs/reference.v.boxes $(ECO_EQ)/swapped/inputs/
	@sed -e 's/\.Y(result_data\[0\])/.Y(swapped)/' -e 's/\.Y(result_data\[1\])/.Y(result_data[0])/' \
	    -e 's/\.Y(swapped)/.Y(result_data[1])/' $(ECO_EQ)/inputs/netlist.v > $(ECO_EQ)/swapped/inputs/netlist.v
	@if cmp -s $(ECO_EQ)/inputs/netlist.v $(ECO_EQ)/swapped/inputs/netlist.v; then \
	    echo "equivalence: the swap found no result_data driver"; exit 1; fi
	@( $(call eco_prove,$(ECO_EQ)/swapped) ); status=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z-]*' $(ECO_EQ)/swapped/run.log | tail -1); \
	if [ $$status -eq 1 ]; then echo "equivalence selftest: failed as it must ($$verdict)"; \
	else echo "equivalence selftest: FAIL the swapped netlist gave exit $$status ($$verdict)"; exit 1; fi
