# ============================================================================
# vt_eco.tcl : last setup misses mended by threshold voltage on the routed level
# ============================================================================
# An ECO on the routed database. For each end that misses setup at SS, the
# buffers on its worst path are swapped, one at a time, to the cell of the
# same size and footprint in the next faster threshold voltage (RVT to LVT,
# LVT to SLVT). A swap stays only where setup at SS improves and every hold
# check at FF and SS keeps vt_eco.hold_margin. The footprints are equal, so no
# wire changes and the stage does not route.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage route $::settings(cts.corners)
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules

set block [ord::get_db_block]
set setup_margin $::settings(vt_eco.setup_margin)
set hold_margin $::settings(vt_eco.hold_margin)
set faster {_R _L _L _SL}

proc worst {delay corner} {
    return [sta::worst_slack -$delay -corner $corner]
}
proc hold_worst {} {
    return [expr {min([worst min FF], [worst min SS])}]
}
proc report_line {label} {
    return "$label: setup SS [format %.1f [worst max SS]] ps, hold SS [format %.1f [worst min SS]] ps,\
            hold FF [format %.1f [worst min FF]] ps"
}
# A buffer on a net of a port
proc port_buffer {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

proc swap_cell {inst master held} {
    if {$held} {
        $inst setDoNotTouch 0
    }
    replace_cell [$inst getName] $master
    if {$held} {
        $inst setDoNotTouch 1
    }
}

set reports $flow_dir/reports
set log [open $reports/vt_eco.txt w]
puts $log [report_line before]
set hold_start [hold_worst]

set swaps 0
for {set round 1} {$round <= $::settings(vt_eco.rounds)} {incr round} {
    set misses [find_timing_paths -path_delay max -scenes SS -group_path_count 200 -slack_max $setup_margin]
    if {![llength $misses]} {
        break
    }
    set changed 0
    foreach path_end $misses {
        set end [get_full_name [get_property $path_end endpoint]]
        set before [get_property $path_end slack]
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} {
                continue
            }
            # A held port buffer may change Vt; it was held only so that
            # repair would not take it out.
            set held [$inst isDoNotTouch]
            if {$held && ![port_buffer $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB)\w*_ASAP7_75t(_R|_L)$} $master -> - flavour]} {
                continue
            }
            set twin [string map [list "_ASAP7_75t$flavour" "_ASAP7_75t[dict get $faster $flavour]"] $master]
            if {[lsearch -exact $::settings(cells.vts) [expr {[dict get $faster $flavour] eq "_L" ? "LVT" : "SLVT"}]] < 0} {
                continue
            }
            set hold_floor [expr {min($hold_margin, $hold_start)}]
            swap_cell $inst $twin $held
            set now [get_property [lindex [find_timing_paths -path_delay max -scenes SS -to $end] 0] slack]
            if {$now <= $before || [hold_worst] < $hold_floor} {
                swap_cell $inst $master $held
                continue
            }
            puts $log [format "swap %-28s %-24s -> %-24s %s %+.1f -> %+.1f ps" [$inst getName] $master $twin $end $before $now]
            incr swaps
            set changed 1
            break
        }
    }
    if {!$changed} {
        break
    }
}
puts $log [report_line "after $swaps swaps"]
close $log
puts [exec cat $reports/vt_eco.txt]

save_stage vt_eco
