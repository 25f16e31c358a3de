# ============================================================================
# views.tcl : abstract and timing views of the placed lane
# ============================================================================
# One corner a session: with several corners loaded, every view would get the
# clock-to-output of the slow one.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
read_libraries $corner
read_db $flow_dir/detail_place.odb
set_flow_dont_use
read_constraints
set_layers
estimate_parasitics -placement

set views $flow_dir/views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
