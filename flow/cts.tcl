# ============================================================================
# cts.tcl : clock tree and timing repair at both corners
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage detail_place $::settings(cts.corners)

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Clock wires are estimated on the layer that carries them, since the
# platform's default clock resistance is that of the lowest layers.
set_wire_rc -clock -layer $::settings(cts.wire_layer)

# ----------------------------------------------------------------------------
# Trees of the level
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cts_$level.tcl]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::settings(cts.wire_layer)
estimate_parasitics -placement

report_clock_latency > $reports/cts_latency_before_repair.txt
report_clock_skew >> $reports/cts_latency_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $::settings(cts.setup_margin)
repair_timing -hold -hold_margin $::settings(cts.hold_margin) \
    -max_buffer_percent $::settings(cts.hold_buffer_percent)
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.txt
report_clock_skew >> $reports/cts_latency.txt
report_clock_skew -hold >> $reports/cts_latency.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold.txt
puts "cts: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

save_stage cts
