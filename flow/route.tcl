# ============================================================================
# route.tcl : global route, repair on its wires, detailed route
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
load_stage cts $::settings(cts.corners)

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::settings(cts.wire_layer)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The route must close without overflow. The congestion report is written
# only where an edge is over capacity, and any such edge stops the stage.
set_global_routing_layer_adjustment $::settings(routing.signal_layers) $::settings(routing.adjustment)
set congestion $reports/route_congestion.txt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion

set overflow 0
if {[file exists $congestion]} {
    set stream [open $congestion]
    foreach line [split [read $stream] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $stream
}
puts "route: global route overflow $overflow"
if {$overflow > 0} {
    error "route: $overflow tracks over capacity, see $congestion"
}

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::settings(route.setup_margin)
repair_timing -hold -hold_margin $::settings(route.hold_margin) \
    -max_buffer_percent $::settings(cts.hold_buffer_percent)
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/route_hold.txt
puts "route: at global route, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------
check_antennas -report_file $reports/route_antennas_global.txt
route_in_detail $::settings(route.time_limit) \
    -output_drc $reports/route_drc.txt \
    -bottom_routing_layer $::settings(routing.bottom_layer) \
    -top_routing_layer $::settings(routing.top_layer) \
    -verbose 1
check_routes $reports/route_drc_check.txt
set markers [count_markers $reports/route_drc_check.txt]
puts "route: detailed route markers $markers"

save_stage route
