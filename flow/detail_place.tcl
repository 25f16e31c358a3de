# ============================================================================
# detail_place.tcl : legal placement, reports and congestion probe
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage place

# The half-empty strips at the SRAM pins have shaped placement. Taps and end
# caps stand in them, which legal placement and sign-off reject, so they go.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $flow_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/placed_hold.txt
report_design_area > $reports/placed_area.txt

# Placed cells without taps, end caps and macros, by threshold voltage
set counts [dict create]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
        continue
    }
    set vt [expr {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour] ? $flavour : "other"}]
    dict incr counts $vt
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set area [expr {$area + $width * $height}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set summary [list \
    "setup_wns_ps [format %.1f [sta::worst_slack -max]]" \
    "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]" \
    "hold_wns_ps  [format %.1f [sta::worst_slack -min]]" \
    "cells        $cells" \
    "cell_area    [format %.1f $area]"]
dict for {vt count} $counts {
    lappend summary "vt_$vt [format %6d $count] [format %5.1f%% [expr {100.0 * $count / $cells}]]"
}

write_verilog $flow_dir/detail_place.v
save_stage detail_place

# ----------------------------------------------------------------------------
# Congestion probe
# ----------------------------------------------------------------------------
# A global route of the placed level, which is not saved, tells whether the
# floorplan leaves the routes room. The router writes the report only where
# some edge is over capacity.
set_global_routing_layer_adjustment $::settings(routing.signal_layers) $::settings(routing.adjustment)
file delete $reports/congestion.txt
global_route -allow_congestion -congestion_report_file $reports/congestion.txt

set overflow 0
if {[file exists $reports/congestion.txt]} {
    set congestion [open $reports/congestion.txt]
    foreach line [split [read $congestion] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr overflow $tracks
        }
    }
    close $congestion
}
lappend summary "overflow     $overflow"

set stream [open $reports/placed_summary.txt w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]
