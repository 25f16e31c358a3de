# ============================================================================
# power_nts_b.tcl : supply grid of revision B's block, as in power_nts.tcl
# ============================================================================
source [file join [file dirname [info script]] power_nts.tcl]
