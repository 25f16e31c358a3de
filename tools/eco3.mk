# ============================================================================
# eco3.mk : gatesyn and eqcheck runs of the revisions ECO 3
# ============================================================================
# Included by the Makefile after flow/eco3.mk, tools/eco2.mk and
# tools/grade_proofs.mk.

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script as each start revision's synthesis, on ECO 3's copies: the
# 1000 MHz level with the block's settings, the grade's with the grade's cell
# sets and clocks. The netlists are the references of the sign-off's
# equivalence check.
# $(call eco3_synthesis,LEVEL,SDC,LANE_LIB,SETTINGS)
define eco3_synthesis
@mkdir -p $(FLOW_BUILD)/$1/synth
@$(STAMP) check $@ $^ || { \
    echo "synthesis: $1"; \
    SYNTH_TOP=nts SYNTH_SETTINGS="$4" SYNTH_SOURCES="$(ECO3_BLOCK_RTL)" SYNTH_DEFINES="$(LANE_DEFINES)" \
    SYNTH_BLACKBOXES=nts_lane SYNTH_EXTRA_LIBS=$3 SYNTH_SDC=$2 \
    SYNTH_NETLIST=$(FLOW_BUILD)/$1/synth.v SYNTH_REPORTS=$(FLOW_BUILD)/$1/synth \
    THREADS=$(THREADS) timeout $(STAGE_TIME) $(SYNTHESIS) tools/synth.tcl \
        > $(FLOW_BUILD)/$1/synth.log 2>&1 \
        || { tail -20 $(FLOW_BUILD)/$1/synth.log; echo "synthesis: $1 failed"; exit 1; }; \
    grep "FLOW-040" $(FLOW_BUILD)/$1/synth.log; \
    $(STAMP) write $@ $^; }
endef

$(nts_eco3_DIR)/synth.stamp: $(ECO3_BLOCK_RTL) $(ECO3_RTL)/patch.stamp tools/synth.tcl \
        constraints/nts_func.sdc constraints/nts_common.sdc $(LANE_DIR)/views/nts_lane_SS.lib
	$(call eco3_synthesis,nts_eco3,constraints/nts_func.sdc,$(LANE_DIR)/views/nts_lane_SS.lib,)

$(nts_1100_eco3_DIR)/synth.stamp: $(ECO3_BLOCK_RTL) $(ECO3_RTL)/patch.stamp tools/synth.tcl $(BLOCK_G_DIR)/settings.tcl \
        constraints/nts_1100_func.sdc constraints/nts_1100_common.sdc $(LANE_G_DIR)/views/nts_lane_1100_SS.lib
	$(call eco3_synthesis,nts_1100_eco3,constraints/nts_1100_func.sdc,$(LANE_G_DIR)/views/nts_lane_1100_SS.lib,$(BLOCK_G_DIR)/settings.tcl)

.PHONY: eco3-synth
eco3-synth: $(nts_eco3_DIR)/synth.stamp $(nts_1100_eco3_DIR)/synth.stamp

# ----------------------------------------------------------------------------
# Proof folders
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a link, so each level's proofs run in the
# real folder, which make knows as build/flow/LEVEL/equivalence. Both grades'
# cells are read for either level.
ECO3_EDIT    := $(PYTHON) flow/eco3_netlist.py
ECO3_EQ_LIBS := $(GRADE_EQ_LIBS)

# The read data bits that the patch changes
ECO3_READ      := $(foreach bit,9 10 11 12,u_regs.s_axi_rdata[$(bit)]$$_DFF_P_)
ECO3_READ_CUTS := $(foreach register,$(ECO3_READ),--point '$(register)/D')

# The claimed flops take the names that synthesis gives the peak registers,
# so that the routed netlist pairs with ECO 3's synthesized netlist as well
# as with its RTL.
ECO3_SUFFIX := $$_DFFE_PP_
ECO3_PEAK   := $(foreach bit,0 1 2 3,u_query_in.peak_before[$(bit)]$(ECO3_SUFFIX))

# The proof of each start revision against ECO 2's RTL
ECO3_START_PROOF_nts_eco3      := $(ECO2_PROOFS)/rtl.stamp
ECO3_START_PROOF_nts_1100_eco3 := $(BLOCK_G_DIR)/equivalence/routed.stamp

ECO3_PROOF_TOOLS := tools/netlist_ports.py tools/eqcheck_failing.py flow/eco2_netlist.py flow/eco3_netlist.py

# ----------------------------------------------------------------------------
# Proof steps
# ----------------------------------------------------------------------------
# $(call eco3_map,LEVEL,FOLDER): the name map from the level's claim table,
# checked against its routed netlist
define eco3_map
$(ECO3_EDIT) map --claims $($1_CLAIMS) --suffix '$(ECO3_SUFFIX)' $2/map.tsv > $2/map.log 2>&1 \
    || { cat $2/map.log; exit 1; }; \
$(ECO3_EDIT) check --claims $($1_CLAIMS) --map $2/map.tsv $($1_DIR)/final.v > $2/check.log 2>&1 \
    || { cat $2/check.log; exit 1; }; \
cat $2/check.log
endef

# The netlist loses fillers, taps and scan_out, the router's clones of a
# clock gate are joined into the gate, and the flops of MAP take their
# register names.
# $(call eco3_candidate,NETLIST,MAP,FOLDER)
define eco3_candidate
$(call eco_logic_cells,$1,$3/inputs/logic.v) && \
$(PYTHON) tools/netlist_ports.py --remove scan_out $3/inputs/logic.v $3/inputs/ports.v && \
$(ECO2_EDIT) merge $3/inputs/ports.v $3/inputs/merged.v > $3/merge.log 2>&1 \
    || { cat $3/merge.log; exit 1; }; \
$(ECO3_EDIT) rename --map $2 $3/inputs/merged.v $3/inputs/netlist.v > $3/rename.log 2>&1 \
    || { cat $3/rename.log; exit 1; }; \
rm -f $3/inputs/logic.v $3/inputs/ports.v $3/inputs/merged.v
endef

# The reference of ECO 3's RTL, with the lanes and SRAMs as black boxes and
# without scan_out, and the synthesis stages of the level as hints.
# $(call eco3_rtl_reference,LEVEL,FOLDER)
define eco3_rtl_reference
timeout $(STAGE_TIME) $(SYNTHESIS) ref --top nts --names verilog --ignore-assertions --threads $(THREADS) \
    $(ECO3_EQ_LIBS) --blackbox nts_lane --blackbox fakeram7_256x32 --blackbox fakeram_256x128 \
    --remove-port scan_out --findings $2/inputs/reference.findings -o $2/inputs/reference.v \
    $(ECO3_BLOCK_RTL) $(SRAM_MODELS) > $2/reference.log 2>&1 \
    || { tail -20 $2/reference.log; exit 1; }; \
cp -r $($1_DIR)/synth/stages $2/inputs/stages && \
for stage in $2/inputs/stages/*.v; do cat $2/inputs/reference.v.boxes >> $$stage; done
endef

# The reference of a netlist that has lost its fillers, taps and scan_out,
# with the lanes as black boxes whose ports come from their RTL
# $(call eco3_netlist_reference,NETLIST,FOLDER)
define eco3_netlist_reference
timeout $(STAGE_TIME) $(SYNTHESIS) ref --top nts --names verilog --threads $(THREADS) \
    $(ECO3_EQ_LIBS) --blackbox nts_lane --findings $2/inputs/reference.findings \
    -o $2/inputs/reference.v $(ECO_LANE_PORTS) $1 > $2/reference.log 2>&1 \
    || { tail -20 $2/reference.log; exit 1; }
endef

# The routed netlist against the start revision's, both without fillers,
# taps and scan_out. In both, the SI pins that the claimed flops feed are cut
# into new inputs, since each join changed its successor's scan input, and
# EDITS adds: peak (the claimed flops' D pins cut), read (the D pins of the
# read data bits 12:9 cut) and free (the claimed flops' loads moved to new
# inputs).
# $(call eco3_start_proof,LEVEL,EDITS,FOLDER): exit status of eqcheck
define eco3_start_proof
rm -rf $3 && mkdir -p $3/inputs && \
$(call eco3_map,$1,$3) && \
cuts="$$($(ECO3_EDIT) links --map $3/map.tsv $($1_DIR)/final.v | sed 's|^|--point |')" && \
$(if $(filter peak,$2),cuts="$$cuts $$($(ECO3_EDIT) points --map $3/map.tsv | sed 's|^|--point |')" && \)
$(call eco_logic_cells,$(ECO3_START_$1),$3/inputs/start_logic.v) && \
$(call eco_logic_cells,$($1_DIR)/final.v,$3/inputs/eco3_logic.v) && \
for side in start eco3; do \
    $(PYTHON) tools/netlist_ports.py --remove scan_out $3/inputs/$${side}_logic.v $3/inputs/$${side}_ports.v && \
    $(ECO2_EDIT) cut $$cuts $(if $(filter read,$2),$(ECO3_READ_CUTS)) \
        $3/inputs/$${side}_ports.v $3/inputs/$${side}_cut.v >> $3/cut.log 2>&1 && \
    $(if $(filter free,$2),$(ECO3_EDIT) free --map $3/map.tsv $3/inputs/$${side}_cut.v $3/inputs/$${side}.v >> $3/cut.log 2>&1,\
        mv $3/inputs/$${side}_cut.v $3/inputs/$${side}.v) \
        || { cat $3/cut.log; exit 1; }; \
    rm -f $3/inputs/$${side}_logic.v $3/inputs/$${side}_ports.v $3/inputs/$${side}_cut.v; \
done && \
mv $3/inputs/eco3.v $3/inputs/netlist.v && \
$(call eco3_netlist_reference,$3/inputs/start.v,$3) && \
( $(call eco2_prove,$3,tools/eqcheck_functional.yaml) )
endef

# The map of the level with the registers of bits 0 and 1 exchanged
# $(call eco3_swapped_map,LEVEL,FOLDER)
define eco3_swapped_map
$(ECO3_EDIT) map --claims $($1_CLAIMS) --suffix '$(ECO3_SUFFIX)' $2/map.tsv > $2/map.log 2>&1 \
    || { cat $2/map.log; exit 1; }; \
sed -e 's/peak_before\[0\]/peak_before[swap]/' -e 's/peak_before\[1\]/peak_before[0]/' \
    -e 's/peak_before\[swap\]/peak_before[1]/' $2/map.tsv > $2/swapped.tsv && \
if cmp -s $2/map.tsv $2/swapped.tsv; then echo "equivalence selftest: the swap changed nothing in $2/map.tsv"; exit 1; fi
endef

# Only exit 1 with exactly the failing points of REGISTERS passes.
# $(call eco3_verdict,FOLDER,REGISTERS,NAME), after the run
define eco3_verdict
status=$$?; $(ECO2_FAILING) $1/report.json --expect $(foreach register,$2,'$(register)'); points=$$?; \
if [ $$status -eq 1 ] && [ $$points -eq 0 ]; then \
    echo "equivalence selftest: $3 fails as it must (exit $$status)"; \
else \
    echo "equivalence selftest: FAIL $3 gave exit $$status"; exit 1; \
fi
endef

# The failing points of the swapped map
ECO3_SWAPPED := $(wordlist 1,2,$(ECO3_PEAK)) $(wordlist 1,2,$(ECO3_READ))

# ----------------------------------------------------------------------------
# Proofs of each level
# ----------------------------------------------------------------------------
# rtl:       the routed netlist, its claimed flops named by the map, against
#            ECO 3's RTL
# synthesis: ECO 3's synthesized netlist against ECO 3's RTL, so that the
#            failing cases can take it as their reference
# start:     the routed netlist against the start revision's routed netlist,
#            with the D pins of the read data bits 12:9 and of the claimed
#            flops and the SI pins of the new scan links cut into new inputs
#            in both
# $(call eco3_proofs,LEVEL)
define eco3_proofs
ECO3_EQ_$1     := $(abspath $(shell realpath -m $($1_DIR)))/equivalence
ECO3_PROOFS_$1 := $($1_DIR)/equivalence
ECO3_START_$1  := $(FLOW_BUILD)/$(ECO3_FROM_$1)/final.v

ECO3_RTL_INPUTS_$1 := $($1_DIR)/final.v $($1_CLAIMS) $(ECO3_RTL)/patch.stamp $(ECO3_BLOCK_RTL) $($1_DIR)/synth.stamp \
                      $(SRAM_MODELS) tools/eqcheck_eco3.yaml $(ECO3_PROOF_TOOLS)

$$(ECO3_PROOFS_$1)/rtl.stamp: $$(ECO3_RTL_INPUTS_$1)
	@mkdir -p $$(@D)
	@$$(STAMP) check $$@ $$^ || { \
	    echo "equivalence: $1 against ECO 3's RTL"; \
	    rm -rf $$(ECO3_EQ_$1)/rtl && mkdir -p $$(ECO3_EQ_$1)/rtl/inputs && \
	    $$(call eco3_map,$1,$$(ECO3_EQ_$1)/rtl) && \
	    $$(call eco3_candidate,$($1_DIR)/final.v,$$(ECO3_EQ_$1)/rtl/map.tsv,$$(ECO3_EQ_$1)/rtl) && \
	    $$(call eco3_rtl_reference,$1,$$(ECO3_EQ_$1)/rtl) && \
	    ( $$(call eco2_prove,$$(ECO3_EQ_$1)/rtl,tools/eqcheck_eco3.yaml) ); \
	    status=$$$$?; grep -o 'Verdict: .*' $$(ECO3_EQ_$1)/rtl/run.log | tail -1 | cut -c1-160; \
	    if [ $$$$status -ne 0 ]; then echo "equivalence: $1 not proved against ECO 3's RTL (exit $$$$status)"; exit 1; fi; \
	    $$(STAMP) write $$@ $$^; }

$$(ECO3_PROOFS_$1)/synthesis.stamp: $($1_DIR)/synth.stamp $($1_DIR)/synth.v $(ECO3_RTL)/patch.stamp $(ECO3_BLOCK_RTL) \
        $(SRAM_MODELS) tools/eqcheck_eco3.yaml $(ECO3_PROOF_TOOLS)
	@mkdir -p $$(@D)
	@$$(STAMP) check $$@ $$^ || { \
	    echo "equivalence: $1's synthesized netlist against ECO 3's RTL"; \
	    rm -rf $$(ECO3_EQ_$1)/synthesis && mkdir -p $$(ECO3_EQ_$1)/synthesis/inputs && \
	    $(PYTHON) tools/netlist_ports.py --remove scan_out $($1_DIR)/synth.v $$(ECO3_EQ_$1)/synthesis/inputs/netlist.v && \
	    $$(call eco3_rtl_reference,$1,$$(ECO3_EQ_$1)/synthesis) && \
	    ( $$(call eco2_prove,$$(ECO3_EQ_$1)/synthesis,tools/eqcheck_eco3.yaml) ); \
	    status=$$$$?; grep -o 'Verdict: .*' $$(ECO3_EQ_$1)/synthesis/run.log | tail -1 | cut -c1-160; \
	    if [ $$$$status -ne 0 ]; then echo "equivalence: $1's synthesis not proved (exit $$$$status)"; exit 1; fi; \
	    $$(STAMP) write $$@ $$^; }

$$(ECO3_PROOFS_$1)/start.stamp: $($1_DIR)/final.v $$(ECO3_START_$1) $($1_CLAIMS) $(ECO_LANE_PORTS) \
        tools/eqcheck_functional.yaml $(ECO3_PROOF_TOOLS)
	@mkdir -p $$(@D)
	@$$(STAMP) check $$@ $$^ || { \
	    echo "equivalence: $1 against $(ECO3_FROM_$1), the peak and read data bits 12:9 left out"; \
	    $$(call eco3_start_proof,$1,peak read,$$(ECO3_EQ_$1)/start); \
	    status=$$$$?; grep -o 'Verdict: .*' $$(ECO3_EQ_$1)/start/run.log | tail -1 | cut -c1-160; \
	    if [ $$$$status -ne 0 ]; then echo "equivalence: $1 differs from $(ECO3_FROM_$1) (exit $$$$status)"; exit 1; fi; \
	    $$(STAMP) write $$@ $$^; }

.PHONY: $1-proofs
$1-proofs: $$(ECO3_PROOFS_$1)/rtl.stamp $$(ECO3_PROOFS_$1)/synthesis.stamp $$(ECO3_PROOFS_$1)/start.stamp

# map-selftest: the map check must refuse the map with bits 0 and 1 swapped,
#               naming both flops
# swapped:      the routed netlist with the swapped names must differ from
#               ECO 3's synthesized netlist in exactly the two swapped peak
#               bits and read data bits 9 and 10. Bits 3:2 of the maximum of
#               the occupancy and the peak do not depend on the order of the
#               peak's bits 1:0, so bits 2 and 3 must still agree.
# released:     the routed netlist against the start revision, whose own
#               proof ties it to ECO 2's RTL, with the read data bits 12:9
#               left in, must fail in exactly those four. The start's spare
#               flops drive nothing and stay out of its reference, so the
#               claimed flops pair with nothing. Their loads are moved to new
#               inputs, since a point that rests on an unpaired register is
#               not decided, and no peak point is compared.
.PHONY: $1-proofs-selftest $1-map-selftest $1-swapped-selftest $1-released-selftest
$1-proofs-selftest: $1-map-selftest $1-swapped-selftest $1-released-selftest

$1-map-selftest: $($1_DIR)/final.v $($1_CLAIMS) flow/eco3_netlist.py flow/eco2_netlist.py
	@rm -rf $$(ECO3_EQ_$1)/map-selftest && mkdir -p $$(ECO3_EQ_$1)/map-selftest
	@$$(call eco3_swapped_map,$1,$$(ECO3_EQ_$1)/map-selftest)
	@if $$(ECO3_EDIT) check --claims $($1_CLAIMS) --map $$(ECO3_EQ_$1)/map-selftest/swapped.tsv $($1_DIR)/final.v \
	        > $$(ECO3_EQ_$1)/map-selftest/check.log 2>&1; then \
	    echo "equivalence selftest: FAIL $1's map check took bits 0 and 1 swapped"; exit 1; \
	elif grep -qF 'is mapped to $$(word 1,$$(ECO3_PEAK)), but the claim table gives it before_n_1' $$(ECO3_EQ_$1)/map-selftest/check.log \
	        && grep -qF 'is mapped to $$(word 2,$$(ECO3_PEAK)), but the claim table gives it before_n_0' $$(ECO3_EQ_$1)/map-selftest/check.log; then \
	    grep -F "is mapped to" $$(ECO3_EQ_$1)/map-selftest/check.log; tail -1 $$(ECO3_EQ_$1)/map-selftest/check.log; \
	    echo "equivalence selftest: $1's map check refused bits 0 and 1 swapped as it must"; \
	else \
	    cat $$(ECO3_EQ_$1)/map-selftest/check.log; echo "equivalence selftest: FAIL $1's map check failed for another reason"; exit 1; \
	fi

$1-swapped-selftest: $$(ECO3_PROOFS_$1)/synthesis.stamp $($1_DIR)/final.v $($1_CLAIMS) $(ECO_LANE_PORTS) \
        tools/eqcheck_functional.yaml $(ECO3_PROOF_TOOLS)
	@rm -rf $$(ECO3_EQ_$1)/swapped && mkdir -p $$(ECO3_EQ_$1)/swapped/inputs
	@$$(call eco3_swapped_map,$1,$$(ECO3_EQ_$1)/swapped)
	@$$(call eco3_candidate,$($1_DIR)/final.v,$$(ECO3_EQ_$1)/swapped/swapped.tsv,$$(ECO3_EQ_$1)/swapped)
	@$(PYTHON) tools/netlist_ports.py --remove scan_out $($1_DIR)/synth.v $$(ECO3_EQ_$1)/swapped/inputs/synthesis.v
	@$$(call eco3_netlist_reference,$$(ECO3_EQ_$1)/swapped/inputs/synthesis.v,$$(ECO3_EQ_$1)/swapped)
	@( $$(call eco2_prove,$$(ECO3_EQ_$1)/swapped,tools/eqcheck_functional.yaml) ); \
	$$(call eco3_verdict,$$(ECO3_EQ_$1)/swapped,$$(ECO3_SWAPPED),$1 with bits 0 and 1 of the map swapped)

$1-released-selftest: $($1_DIR)/final.v $$(ECO3_START_$1) $(ECO3_START_PROOF_$1) $($1_CLAIMS) $(ECO_LANE_PORTS) \
        tools/eqcheck_functional.yaml $(ECO3_PROOF_TOOLS)
	@$$(call eco3_start_proof,$1,peak free,$$(ECO3_EQ_$1)/released); \
	$$(call eco3_verdict,$$(ECO3_EQ_$1)/released,$$(ECO3_READ),$1 against $(ECO3_FROM_$1) with the read data bits left in)
endef
$(foreach level,$(ECO3_LEVELS),$(eval $(call eco3_proofs,$(level))))

# ----------------------------------------------------------------------------
# All proofs of ECO 3
# ----------------------------------------------------------------------------
.PHONY: eco3-proofs eco3-proofs-selftest
eco3-proofs: $(ECO3_LEVELS:%=%-proofs)

eco3-proofs-selftest: $(ECO3_LEVELS:%=%-proofs-selftest)
