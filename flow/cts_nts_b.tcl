# ============================================================================
# cts_nts_b.tcl : clock trees of revision B's block, as in cts_nts.tcl
# ============================================================================
source [file join [file dirname [info script]] cts_nts.tcl]
