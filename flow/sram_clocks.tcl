# ============================================================================
# sram_clocks.tcl : SRAM clocks, gate enables and SRAM input timing
# ============================================================================
# Reads one stage of a lane (SRAM_STAGE: detail_place with ideal clocks and
# placement parasitics, cts with placement parasitics, or final, extracted)
# and writes reports/sram_clocks_STAGE.txt.
source [file join [file dirname [info script]] common.tcl]

set stage $::env(SRAM_STAGE)
set built [expr {$stage ne "detail_place"}]
set ::clock_tree_built $built
load_stage $stage $::settings(cts.corners)
if {$built} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    extract_for_timing $platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer $::settings(cts.wire_layer)
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc arrival {pin scene} {
    set text ""
    catch {with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc worst {delay scene args} {
    set slack ""
    foreach path [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc figure {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# ----------------------------------------------------------------------------
# Registers' clock arrival
# ----------------------------------------------------------------------------
set lines {}
set sinks {}
foreach scene {SS FF} {
    set times {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        set time [arrival [get_full_name $pin] $scene]
        if {$time ne ""} {
            lappend times $time
        }
    }
    set mean($scene) [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
    dict set sinks $scene $times
}
lappend lines "stage $stage"
lappend lines [format "registers' mean arrival: SS %.1f ps, FF %.1f ps" $mean(SS) $mean(FF)]

# ----------------------------------------------------------------------------
# Each SRAM, its gate and its inputs
# ----------------------------------------------------------------------------
lappend lines ""
lappend lines [format "%-28s %-30s %8s %8s %8s %9s %9s %9s %9s %9s" \
    macro gate gate_SS pin_SS pin-mean ENA_setup ENA_hold ce_setup in_setup in_hold_FF]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk"} {
            set clock_pin $name/clk
        }
    }
    set pin_time [arrival $clock_pin SS]
    if {$pin_time ne ""} {
        dict lappend sinks SS $pin_time
    }

    # The gate is the clock gate that drives the pin through buffers, if any.
    set gate ""
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set kind [[$cell getMaster] getName]
        if {[string match ICG* $kind]} {
            set gate [$cell getName]
            break
        }
        if {![string match BUF* $kind]} {
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    set gate_time ""
    set enable_setup ""
    set enable_hold ""
    if {$gate ne ""} {
        set gate_time [arrival $gate/CLK SS]
        set enable_setup [worst max SS -to [get_pins $gate/ENA]]
        set enable_hold [worst min FF -to [get_pins $gate/ENA]]
    }
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    set data {}
    foreach pin $inputs {
        if {[get_full_name $pin] ne $clock_pin} {
            lappend data $pin
        }
    }
    set chip_setup [worst max SS -to [get_pins $name/ce_in]]
    set input_setup [worst max SS -to $data]
    set input_hold [worst min FF -to $data]
    set offset [expr {$pin_time eq "" || !$built ? "" : $pin_time - $mean(SS)}]
    lappend lines [format "%-28s %-30s %8s %8s %8s %9s %9s %9s %9s %9s" \
        $name [expr {$gate eq "" ? "-" : $gate}] [figure $gate_time] [figure $pin_time] [figure $offset] \
        [figure $enable_setup] [figure $enable_hold] [figure $chip_setup] [figure $input_setup] [figure $input_hold]]
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------
# Over the registers and the SRAM clock pins at SS
if {$built} {
    set times [dict get $sinks SS]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    lappend lines ""
    lappend lines [format "insertion at SS: %.1f to %.1f ps, skew %.1f ps over %d sinks" \
        $earliest $latest [expr {$latest - $earliest}] [llength $times]]
}
lappend lines [format "worst setup at SS: %.1f ps, worst hold at FF: %.1f ps" \
    [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]

set reports $flow_dir/reports
file mkdir $reports
set stream [open $reports/sram_clocks_$stage.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
