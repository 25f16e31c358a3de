# ============================================================================
# power_nts_lane_b.tcl : supply grid of revision B's lane, as in power_nts_lane.tcl
# ============================================================================
source [file join [file dirname [info script]] power_nts_lane.tcl]
