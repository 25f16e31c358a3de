# ============================================================================
# taps.tcl : row cuts, end caps and well taps
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

set halo $::settings(macros.halo)
tapcell -tapcell_master $::settings(taps.master) \
        -endcap_master $::settings(taps.master) \
        -distance $::settings(taps.distance) \
        -halo_width_x $halo \
        -halo_width_y $halo \
        -row_min_width $::settings(taps.row_min_width)

save_stage taps
