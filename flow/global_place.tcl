# ============================================================================
# global_place.tcl : first global placement, before the chains are stitched
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage scan_swap

global_placement -timing_driven -density $::settings(place.density)

save_stage global_place
