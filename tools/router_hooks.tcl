# ============================================================================
# router_hooks.tcl : laypnr steps behind the layout's own procs
# ============================================================================
# Sourced by flow/common.tcl from FLOW_HOOKS, which tools.mk sets. Each proc
# holds a laypnr command or option that OpenROAD does not have, so the flow
# scripts keep to OpenROAD's commands and these procs.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Without a skew bound the tree builder trades skew for slack.
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis -max_skew $max_skew {*}$args
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed route that stops after the given seconds of wall time
proc route_in_detail {seconds args} {
    detailed_route {*}$args -droute_time_limit $seconds
}

# Router markers of the routed design in a report, nothing routed
proc check_routes {report} {
    detailed_route -check_only -output_drc $report
}

# Wiring faults of the routed design, as a count
proc count_wiring_faults {} {
    return [check_wiring]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction for the timer
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Cells whose names match empty_cells may lack a layout (the SRAMs).
proc write_layout_gds {technology cell_layouts empty_cells output} {
    write_gds -tech $technology -cells $cell_layouts -allow_empty $empty_cells $output
}
