# ============================================================================
# floorplan.tcl : die, rows, tracks, macros and pins
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

read_libraries SS
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $top
set_flow_dont_use
read_constraints

# ----------------------------------------------------------------------------
# Inventory for the floorplan script
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set inventory [open $flow_dir/inventory.tsv w]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $inventory [join [list macro [$inst getName] [$master getName] \
            [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] \t]
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                    * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isSequential]} {
        incr flops
    }
}
foreach port [$block getBTerms] {
    puts $inventory [join [list port [$port getName] [string tolower [$port getIoType]]] \t]
}
puts $inventory [join [list cells $cell_area $flops] \t]
close $inventory

exec python3 flow/floorplan.py --level $top --settings $::env(FLOW_SETTINGS) \
    --inventory $flow_dir/inventory.tsv --die $flow_dir/floorplan_die.tcl \
    --places $flow_dir/floorplan_places.tcl >@ stdout

# ----------------------------------------------------------------------------
# Die, rows, macros and pins
# ----------------------------------------------------------------------------
source $flow_dir/floorplan_die.tcl
source $platform/openRoad/make_tracks.tcl
set_layers
source $flow_dir/floorplan_places.tcl

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

report_design_area
save_stage floorplan
