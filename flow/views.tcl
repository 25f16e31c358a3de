# ============================================================================
# views.tcl : abstract and timing views of the routed lane
# ============================================================================
# One corner a session: with several corners loaded, every view would get the
# clock-to-output of the slow one.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
read_libraries $corner
read_db $flow_dir/final.odb
set_flow_dont_use
read_constraints
set_layers
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules

set views $flow_dir/views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

# Mean clock arrival at the lane's registers, which the block's tree adds to
# the arrival at each lane's clock pin
set stream [open $views/${level}_clock_$corner.txt w]
puts $stream [format %.1f [mean_clock_arrival clk]]
close $stream
