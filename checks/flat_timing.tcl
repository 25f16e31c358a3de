# ============================================================================
# flat_timing.tcl : flat timing of the block with every lane copy
# ============================================================================
# Each session loads one mode and one corner, because a clock's latency mixes
# the corners where several are loaded.

set corner $::env(CHECKS_CORNER)
set_thread_count $::env(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Netlists of both levels
# ----------------------------------------------------------------------------
foreach library $::env(CHECKS_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(CHECKS_LANE_NETLIST)
read_verilog $::env(CHECKS_BLOCK_NETLIST)
link_design nts

set lanes [get_cells -filter "ref_name == nts_lane" *]
if {[llength $lanes] != 8} {
    error "flat timing: [llength $lanes] lane copies in the block netlist, not 8"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef [string map [list CORNER $corner] $::env(CHECKS_BLOCK_SPEF)]
foreach lane $lanes {
    read_spef -path [get_full_name $lane] [string map [list CORNER $corner] $::env(CHECKS_LANE_SPEF)]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
set_propagated_clock [all_clocks]

# The lane constraints are not read at the top, so the SRAMs inside the lanes
# get their 10% here, as the lane constraints give it.
foreach master {fakeram7_256x32 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set figures [open $::env(CHECKS_FIGURES) w]
puts $figures "figure\tvalue"
puts $figures "lane_copies\t[llength $lanes]"
puts $figures "setup_wns_ps\t[expr {min(0.0, [worst_slack -max])}]"
puts $figures "setup_tns_ps\t[total_negative_slack -max]"
puts $figures "hold_wns_ps\t[expr {min(0.0, [worst_slack -min])}]"
puts $figures "hold_tns_ps\t[total_negative_slack -min]"
puts $figures "setup_worst_slack_ps\t[worst_slack -max]"
puts $figures "hold_worst_slack_ps\t[worst_slack -min]"

set paths $::env(CHECKS_PATHS)
report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $paths
report_check_types -violators > $paths.violators

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Every register clock pin and every SRAM clock pin, inside the lanes too,
# with its early and late arrival. Clock gates are part of the tree. The lane
# clock pins split each arrival between the top and the lane.
proc write_arrival {stream clock kind pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $stream "$clock\t$kind\t[get_full_name $pin]\t$late\t$early"
}

if {[info exists ::env(CHECKS_SINKS)] && $::env(CHECKS_SINKS) ne ""} {
    set sinks [open $::env(CHECKS_SINKS) w]
    puts $sinks "clock\tkind\tpin\tlate_ps\tearly_ps"
    set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
        foreach pin $registers {
            if {![get_property [get_property $pin instance] is_memory]} {
                write_arrival $sinks $name register $pin
            }
        }
        foreach memory $memories {
            foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
                if {[get_property $pin is_clock] && $name in [get_name [get_property $pin clocks]]} {
                    write_arrival $sinks $name sram $pin
                }
            }
        }
        foreach lane $lanes {
            set pin [get_pins [get_full_name $lane]/clk]
            if {$name in [get_name [get_property $pin clocks]]} {
                write_arrival $sinks $name lane_pin $pin
            }
        }
    }
    close $sinks
}

close $figures
