# ============================================================================
# grade.mk : synthesis of the 1100 MHz grade's levels
# ============================================================================
# Included by the Makefile after flow/grade.mk. gatesyn builds each level
# from the grade's RTL copies at the grade's clock, with the cell sets of the
# level's settings (tools/synth.tcl reads them through SYNTH_SETTINGS).

$(LANE_G_DIR)/synth.stamp: $(GRADE_LANE_RTL) tools/synth.tcl $(LANE_G_DIR)/settings.tcl \
        constraints/nts_lane_1100_func.sdc constraints/nts_lane_1100_common.sdc
	$(call run_synthesis,nts_lane_1100,$(GRADE_LANE_RTL),,,,nts_lane,$(LANE_G_DIR)/settings.tcl)

$(BLOCK_G_DIR)/synth.stamp: $(GRADE_BLOCK_RTL) tools/synth.tcl $(BLOCK_G_DIR)/settings.tcl \
        constraints/nts_1100_func.sdc constraints/nts_1100_common.sdc $(LANE_G_DIR)/views/nts_lane_1100_SS.lib
	$(call run_synthesis,nts_1100,$(GRADE_BLOCK_RTL),,nts_lane,$(LANE_G_DIR)/views/nts_lane_1100_SS.lib,nts,$(BLOCK_G_DIR)/settings.tcl)
