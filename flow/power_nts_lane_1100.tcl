# ============================================================================
# power_nts_lane_1100.tcl : supply grid of the 1100 MHz grade, as in power_nts_lane.tcl
# ============================================================================
source [file join [file dirname [info script]] power_nts_lane.tcl]
