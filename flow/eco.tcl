# ============================================================================
# eco.tcl : result pins to the east edge on the routed block
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1

read_corner_libraries $::settings(cts.corners)
read_db $::env(FLOW_BASE)/$::settings(eco.start).odb
set_flow_dont_use
read_constraints
set_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------------
# Worst setup and hold slack of the fill and result ports, one line a group
proc port_slacks {stage} {
    global reports
    set groups [dict create \
        result_out [list -to [get_ports {result_valid result_data[*]}]] \
        result_in  [list -from [get_ports result_ready]] \
        fill_in    [list -from [get_ports {fill_tvalid fill_tdata[*] fill_tuser[*]}]] \
        fill_out   [list -to [get_ports fill_tready]]]
    set report $reports/eco_ports_$stage.txt
    file delete $report
    set lines {}
    set worst {}
    dict for {group selection} $groups {
        set line [format "%-10s" $group]
        foreach {side delay} {setup max hold min} {
            set ends [find_timing_paths {*}$selection -path_delay $delay -sort_by_slack -group_path_count 1]
            set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
            lappend worst $slack
            append line [format "  %s %7.1f ps" $side $slack]
            report_checks {*}$selection -path_delay $delay -format full_clock_expanded >> $report
        }
        lappend lines $line
    }
    puts "eco: port paths $stage\n[join $lines \n]"
    set stream [open $reports/eco_ports_$stage.summary w]
    puts $stream [join $lines \n]
    close $stream
    return [tcl::mathfunc::min {*}$worst]
}

set_wire_rc -clock -layer $::settings(cts.wire_layer)
extract_for_timing $platform/rcx_patterns.rules
port_slacks base

# ----------------------------------------------------------------------------
# Result pins on the east edge
# ----------------------------------------------------------------------------
# The pins keep their groups' order from south to north, centred on the
# spine between the two lane rows, on the tracks of the layer.
set ports {}
foreach group $::settings(pins.east_groups) {
    foreach prefix $::settings(pins.$group) {
        set bits {}
        foreach port [$block getBTerms] {
            set name [$port getName]
            if {$name eq $prefix} {
                lappend bits [list -1 $port]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit] && $bus eq $prefix} {
                lappend bits [list $bit $port]
            }
        }
        if {![llength $bits]} {
            error "eco: no port is named $prefix"
        }
        foreach entry [lsort -integer -index 0 $bits] {
            lappend ports [lindex $entry 1]
        }
    }
}

set lanes_low {}
set lanes_high {}
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        lappend lanes_low [$box yMax]
    } else {
        lappend lanes_high [$box yMin]
    }
}
set spine_low [tcl::mathfunc::max {*}$lanes_low]
set spine_high [tcl::mathfunc::min {*}$lanes_high]

set layer [[ord::get_db_tech] findLayer $::settings(pins.east_layer)]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] offset - pitch
set span [ord::microns_to_dbu $::settings(pins.east_span)]
set start [expr {($spine_low + $spine_high - $span) / 2}]
set step [expr {$span / [llength $ports]}]
if {$step < [ord::microns_to_dbu $::settings(pins.min_pitch)]} {
    error "eco: [llength $ports] pins do not fit in $::settings(pins.east_span) um"
}
set length [ord::microns_to_dbu $::settings(pins.length)]
set east [[$block getDieArea] xMax]

global_route -start_incremental
set nets {}
set index 0
foreach port $ports {
    set y [expr {$start + $step / 2 + $index * $step}]
    set y [expr {(($y - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name [$port getName] -layer $::settings(pins.east_layer) \
        -location [list [ord::dbu_to_microns [expr {$east - $length / 2}]] [ord::dbu_to_microns $y]] \
        -pin_size [list $::settings(pins.length) 0.024]
    set net [$port getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
    incr index
}
global_route -end_incremental
puts "eco: [llength $ports] pins on the east edge between y\
      [ord::dbu_to_microns $start] and [ord::dbu_to_microns [expr {$start + $span}]] um"

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set port_slack [port_slacks global_route]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco_setup_global.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/eco_hold_global.txt
puts "eco: at global route, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# The ECO adds and resizes no cells, so a fill or result path that misses at
# global route stops the stage.
if {$port_slack < 0} {
    error "eco: a fill or result port path misses by [format %.1f [expr {-$port_slack}]] ps at global route"
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# The router moves wires of neighbouring nets to make way, and dont_touch
# does not stop it. Each routed net near the result nets therefore lends its
# wire to a special copy, which the router keeps, and takes it back after.
set hold_xmin [[$block getDieArea] xMax]
set hold_ymin [[$block getDieArea] yMax]
set hold_xmax 0
set hold_ymax 0
foreach net $nets {
    set boxes [lmap term [$net getBTerms] {$term getBBox}]
    foreach term [$net getITerms] {
        lappend boxes [[$term getInst] getBBox]
    }
    foreach box $boxes {
        set hold_xmin [expr {min($hold_xmin, [$box xMin])}]
        set hold_ymin [expr {min($hold_ymin, [$box yMin])}]
        set hold_xmax [expr {max($hold_xmax, [$box xMax])}]
        set hold_ymax [expr {max($hold_ymax, [$box yMax])}]
    }
}
set margin [ord::microns_to_dbu $::settings(eco.hold_margin)]
set hold_xmin [expr {$hold_xmin - $margin}]
set hold_ymin [expr {$hold_ymin - $margin}]
set hold_xmax [expr {$hold_xmax + $margin}]
set hold_ymax [expr {$hold_ymax + $margin}]

set held {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || $net in $nets} {
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < $hold_xmin || [$box xMin] > $hold_xmax
        || [$box yMax] < $hold_ymin || [$box yMin] > $hold_ymax} {
        continue
    }
    set copy [special_copy_of_wire $net $wire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $copy]
}
puts "eco: [llength $held] routed nets held around the result nets"

route_in_detail $::settings(route.time_limit) \
    -output_drc $reports/eco_drc.txt \
    -bottom_routing_layer $::settings(routing.bottom_layer) \
    -top_routing_layer $::settings(routing.top_layer) \
    -verbose 1
foreach entry $held {
    lassign $entry net wire copy
    odb::dbSWire_destroy $copy
    $net clearSpecial
    $wire attach $net
}

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/final_antennas.txt]
check_routes $reports/final_drc.txt
set markers [count_markers $reports/final_drc.txt]
puts "eco: antennas $antennas, router markers $markers"

# The database and DEF are written before extraction, which drops the
# router's patches. The GDS is merged from the DEF after the stage.
write_verilog $flow_dir/final.v
save_stage final

# ----------------------------------------------------------------------------
# Extracted timing at each corner
# ----------------------------------------------------------------------------
extract_for_timing $platform/rcx_patterns.rules
set port_slack [port_slacks final]
set summary [list "antennas $antennas" "router_markers $markers" "nets_held [llength $held]"]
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
lappend summary "port_wns_ps [format %.1f $port_slack]"
set stream [open $reports/final_summary.txt w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]

if {$markers > 0 || $antennas > 0} {
    error "eco: the route leaves $markers router markers and $antennas antenna violations"
}
