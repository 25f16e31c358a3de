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
# Wires
# ----------------------------------------------------------------------------
# A special wire of the net with the shapes and vias of its routed wire, so
# that the router keeps them while the wire itself is detached.
proc special_copy_of_wire {net wire} {
    set copy [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $copy $via $x $y NONE
        } else {
            set rect [$shape getBox]
            odb::dbSBox_create $copy [$shape getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
        }
    }
    return $copy
}
