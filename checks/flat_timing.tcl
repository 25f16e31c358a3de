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

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# Where the revision gates its SRAM clocks, each macro's gate stands beside it
# in its wrapper (u_ram and u_gate.u_icg). The table gives the setup and hold
# slack of each gate's enable and of its macro's chip enable.
proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "flat timing: [get_full_name $cell] has no pin $name"
}

if {[info exists ::env(CHECKS_GATES)] && $::env(CHECKS_GATES) ne ""} {
    set icgs [dict create]
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        dict set icgs [get_full_name $cell] $cell
    }
    set gates [open $::env(CHECKS_GATES) w]
    puts $gates "macro\tgate\tena_setup_ps\tena_hold_ps\tce_in_setup_ps\tce_in_hold_ps"
    foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
        set name [get_full_name $memory]
        if {![regsub {u_ram$} $name u_gate.u_icg gate_name] || ![dict exists $icgs $gate_name]} {
            puts $gates "$name\t-\t-\t-\t-\t-"
            continue
        }
        set ena  [pin_of [dict get $icgs $gate_name] ENA]
        set ce   [pin_of $memory ce_in]
        puts $gates [join [list $name $gate_name \
            [get_property $ena slack_max] [get_property $ena slack_min] \
            [get_property $ce slack_max] [get_property $ce slack_min]] "\t"]
    }
    close $gates
}

close $figures
