# ============================================================================
# finish.tcl : fillers, final checks, netlist and DEF
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
# A level with an ECO stage after routing names it as finish.start.
load_stage [expr {[info exists ::settings(finish.start)] ? $::settings(finish.start) : "route"}] \
    $::settings(cts.corners)

set block [ord::get_db_block]
set reports $flow_dir/reports
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fillers and supplies
# ----------------------------------------------------------------------------
filler_placement $::settings(finish.fillers)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/final_antennas.txt]
check_routes $reports/final_drc.txt
set markers [count_markers $reports/final_drc.txt]
set faults [count_wiring_faults]
puts "finish: antennas $antennas, router markers $markers, wiring faults $faults"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_verilog $flow_dir/final.v
save_stage final

# ----------------------------------------------------------------------------
# Extracted timing at each corner
# ----------------------------------------------------------------------------
extract_for_timing $platform/rcx_patterns.rules
set summary [list "antennas $antennas" "router_markers $markers" "wiring_faults $faults"]
foreach corner $::settings(cts.corners) {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        > $reports/final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
        > $reports/final_hold_$corner.txt
    report_clock_latency -scenes $corner > $reports/final_latency_$corner.txt
    report_clock_skew -scenes $corner >> $reports/final_latency_$corner.txt
    lappend summary "setup_wns_ps_$corner [format %.1f [sta::worst_slack -max -corner $corner]]"
    lappend summary "setup_tns_ps_$corner [format %.1f [sta::total_negative_slack -max -corner $corner]]"
    lappend summary "hold_wns_ps_$corner [format %.1f [sta::worst_slack -min -corner $corner]]"
}
report_design_area > $reports/final_area.txt
set stream [open $reports/final_summary.txt w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]
