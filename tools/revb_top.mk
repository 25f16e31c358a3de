# ============================================================================
# revb_top.mk : synthesis of revision B's top
# ============================================================================
# Included by the Makefile after flow/revb_top.mk. gatesyn builds the top
# from the sources of its design description, on the lane's slow view.

$(BLOCK_B_DIR)/synth.stamp: $(BLOCK_B_RTL) tools/synth.tcl \
        constraints/nts_b_func.sdc constraints/nts_b_common.sdc $(REVB_LANE_VIEW)_SS.lib
	$(call run_synthesis,nts_b,$(BLOCK_B_RTL),,nts_lane,$(REVB_LANE_VIEW)_SS.lib,nts)
