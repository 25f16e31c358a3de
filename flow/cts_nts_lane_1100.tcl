# ============================================================================
# cts_nts_lane_1100.tcl : clock trees of the 1100 MHz grade, as in cts_nts_lane.tcl
# ============================================================================
source [file join [file dirname [info script]] cts_nts_lane.tcl]
