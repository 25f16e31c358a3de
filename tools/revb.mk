# ============================================================================
# revb.mk : synthesis of revision B's lane
# ============================================================================
# Included by the Makefile after flow/revb.mk. gatesyn builds the lane from
# the sources of its design description, with the released lane's cell sets.

$(LANE_B_DIR)/synth.stamp: $(LANE_B_RTL) tools/synth.tcl \
        constraints/nts_lane_b_func.sdc constraints/nts_lane_b_common.sdc
	$(call run_synthesis,nts_lane_b,$(LANE_B_RTL),,,,nts_lane)
