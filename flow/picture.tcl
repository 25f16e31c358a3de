# ============================================================================
# picture.tcl : PNG of a placed level for the documents
# ============================================================================
# Run in openroad with QT_QPA_PLATFORM=offscreen; the router draws no picture.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach view $::env(PICTURE_LEFS) {
    read_lef $view
}
read_def $::env(PICTURE_DEF)

# Metal layers are hidden unless named, so that the cells show.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set shown [expr {$layer in $::env(PICTURE_LAYERS)}]
    lappend options -display_option [list "Layers/$layer" $shown]
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
