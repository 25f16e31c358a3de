# ============================================================================
# eco2.tcl : spare gates of ECO 2 on the ECO revision's layout
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
# Port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
source $flow_dir/mapping.tcl

# The stage reads the DEF whose checksum make has just checked, so that the
# layout that was checked is the one that is changed.
read_corner_libraries $::settings(cts.corners)
read_physical
read_def $::env(FLOW_START)
set_flow_dont_use
read_constraints
set_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set corners $::settings(cts.corners)
set fixes $::settings(mapping.fixes)

proc microns {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] - x y
    list $x $y
}

# The pin named "PIN of INSTANCE"
proc named_pin {reference} {
    global block
    if {![regexp {^(\S+) of (\S+)$} $reference -> pin name]} {
        error "eco2: '$reference' does not read PIN of INSTANCE"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no instance is named $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco2: $name has no pin $pin"
    }
    return $iterm
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# A tie net is driven by one tie cell and by nothing else.
proc is_tie_net {net} {
    set sources [drivers $net]
    if {[llength $sources] != 1} {
        return 0
    }
    set master [[[lindex $sources 0] getInst] getMaster]
    return [expr {[$master getName] eq $::settings(spares.tie)}]
}

proc slack_ps {ends} {
    if {![llength $ends]} {
        return "      -"
    }
    format %7.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# ----------------------------------------------------------------------------
# Timing at the fixes' registers
# ----------------------------------------------------------------------------
# Worst setup and hold slack into the register of each fix and over the
# block, at each corner, one line each
proc endpoint_slacks {stage} {
    global reports corners fixes
    set report $reports/eco2_endpoints_$stage.txt
    file delete $report
    set lines {}
    foreach fix $fixes {
        set pin [sta::find_pin "$::settings($fix.endpoint)/D"]
        if {$pin eq "NULL"} {
            error "eco2: the register $::settings($fix.endpoint) of $fix has no pin D"
        }
        set line [format "%-6s" $fix]
        foreach corner $corners {
            foreach {side delay} {setup max hold min} {
                set ends [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
                append line "  $corner $side [slack_ps $ends] ps"
                report_checks -to $pin -path_delay $delay -scenes $corner -format full_clock_expanded >> $report
            }
        }
        lappend lines $line
    }
    set line [format "%-6s" block]
    foreach corner $corners {
        foreach {side delay} {setup max hold min} {
            append line [format "  %s %s %7.1f ps" $corner $side [sta::worst_slack -$delay -corner $corner]]
        }
    }
    lappend lines $line
    set stream [open $reports/eco2_endpoints_$stage.summary w]
    puts $stream [join $lines \n]
    close $stream
    puts "eco2: endpoint slacks $stage\n[join $lines \n]"
}

set_wire_rc -clock -layer $::settings(cts.wire_layer)
extract_for_timing $platform/rcx_patterns.rules
endpoint_slacks base

# ----------------------------------------------------------------------------
# Nets and pins of the mapping
# ----------------------------------------------------------------------------
# Every name is found on the layout as read, before the first change.
set sources [dict create]
foreach key [lsort [array names ::settings nets.*]] {
    set net [[named_pin $::settings($key)] getNet]
    if {$net eq "NULL"} {
        error "eco2: $::settings($key) is on no net"
    }
    dict set sources [string range $key 5 end] $net
}

set gates {}
set moves {}
foreach fix $fixes {
    foreach gate $::settings($fix.gates) {
        lappend gates [concat $fix $gate]
    }
    foreach entry $::settings($fix.loads) {
        lassign $entry function reference
        lappend moves [list $function [named_pin $reference]]
    }
}

set functions [lmap gate $gates {lindex $gate 1}]
foreach gate $gates {
    foreach input [lrange $gate 3 end] {
        set source [lindex [split $input =] 1]
        if {![dict exists $sources $source] && $source ni $functions} {
            error "eco2: gate [lindex $gate 1] reads $source, which is neither a net nor a gate"
        }
    }
}
foreach move $moves {
    if {[lindex $move 0] ni $functions} {
        error "eco2: a load moves to [lindex $move 0], which is no gate"
    }
}

# ----------------------------------------------------------------------------
# Free spare cells
# ----------------------------------------------------------------------------
# A spare is free while each of its inputs but the clock is on a tie net and
# its output is open.
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^$::settings(spares.prefix)(\\d+)_" [$inst getName] -> cluster]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        } elseif {[$iterm isOutputSignal]} {
            set free [expr {$free && $net eq "NULL"}]
        } elseif {[$iterm isInputSignal]} {
            set free [expr {$free && $net ne "NULL" && [is_tie_net $net]}]
        }
    }
    if {$free} {
        dict lappend spares [[$inst getMaster] getName] [list [$inst getName] $inst $cluster]
    }
}
puts "eco2: [llength [concat {*}[dict values $spares]]] free spare cells"

# ----------------------------------------------------------------------------
# Claims
# ----------------------------------------------------------------------------
# Gates are claimed in the order of the mapping. Each takes the free spare of
# its master whose centre is nearest to the centroid of the pins that it
# joins and that stand in the layout: the drivers of the nets that it reads,
# the load pins that it takes over, and the outputs of the spares already
# claimed for gates that it reads. Ties go to the first name.
set claims [dict create]
set taken {}
foreach gate $gates {
    lassign $gate fix function master
    set joined {}
    foreach input [lrange $gate 3 end] {
        set source [lindex [split $input =] 1]
        if {[dict exists $sources $source]} {
            lappend joined {*}[drivers [dict get $sources $source]]
        } elseif {[dict exists $claims $source]} {
            lappend joined [[lindex [dict get $claims $source] 0] getFirstOutput]
        }
    }
    foreach move $moves {
        if {[lindex $move 0] eq $function} {
            lappend joined [lindex $move 1]
        }
    }
    set joined [lsort -unique $joined]
    if {![llength $joined]} {
        error "eco2: gate $function joins no pin of the layout"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $joined {
        lassign [pin_point $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $joined]}]
    set centre_y [expr {$sum_y / [llength $joined]}]

    set best {}
    set best_distance {}
    set candidates [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}]
    foreach candidate [lsort -index 0 $candidates] {
        lassign $candidate name inst cluster
        if {$name in $taken} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)
                            + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no free $master is left for $function"
    }
    lassign $best name inst cluster
    lappend taken $name
    dict set claims $function [list $inst $cluster]
    puts "eco2: $function takes $name, [microns $best_distance] um from\
          ([microns $centre_x], [microns $centre_y])"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The base flow put the spare gates and the tie nets under dont_touch, which
# odb enforces on a connection. A DEF carries no dont_touch, but a database
# does, so it is cleared on what changes here and set again after the route.
# Wires of the changed nets that still serve are kept, and the router goes on
# from them.
set_routing_layers -signal $::settings(eco.route_layers)
set_global_routing_layer_adjustment $::settings(eco.route_layers) $::settings(routing.adjustment)
global_route -start_incremental

set changed {}
dict for {function claim} $claims {
    set inst [lindex $claim 0]
    $inst setDoNotTouch 0
    if {[$block findNet $function] ne "NULL"} {
        error "eco2: a net named $function is already in the layout"
    }
    set net [odb::dbNet_create $block $function]
    [$inst getFirstOutput] connect $net
    lappend changed $net
}

foreach gate $gates {
    set function [lindex $gate 1]
    set inst [lindex [dict get $claims $function] 0]
    foreach input [lrange $gate 3 end] {
        lassign [split $input =] pin source
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2: [$inst getName] has no pin $pin for $function"
        }
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        if {[dict exists $sources $source]} {
            set net [dict get $sources $source]
        } else {
            set net [$block findNet $source]
        }
        $iterm disconnect
        $iterm connect $net
        lappend changed $tie $net
    }
}

foreach move $moves {
    lassign $move function iterm
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $function]
    lappend changed $old
}

global_route -end_incremental
set changed [lsort -unique $changed]
set names [lsort [lmap net $changed {$net getName}]]
puts "eco2: [llength $changed] changed nets: [join $names]"
set stream [open $flow_dir/changed_nets.txt w]
puts $stream [join $names \n]
close $stream

# ----------------------------------------------------------------------------
# Claim table
# ----------------------------------------------------------------------------
# The distance runs from the spare's output pin to the farthest pin that it
# drives.
set rows {}
foreach gate $gates {
    set function [lindex $gate 1]
    lassign [dict get $claims $function] inst cluster
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    set output [$inst getFirstOutput]
    lassign [pin_point $output] x y
    set driven {}
    set reach 0
    foreach iterm [loads [$output getNet]] {
        lappend driven "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [pin_point $iterm] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    lassign [$inst getLocation] origin_x origin_y
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $cluster \
        [microns $origin_x] [microns $origin_y] $function [join $inputs ,] \
        "[[$output getMTerm] getName]=[[$output getNet] getName]" [join $driven ,] [microns $reach]]
}

set header {cell kind cluster x_um y_um function inputs output drives distance_um}
set stream [open $flow_dir/claims.tsv w]
puts $stream "# Spare cells claimed by revision ECO 2, generated by flow/eco2.tcl."
puts $stream "# Not to be edited by hand: make compares each run's table with the committed one."
puts $stream [join $header \t]
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream
puts "eco2: claims"
foreach row [linsert $rows 0 $header] {
    puts [format "  %-19s %-20s %-7s %-8s %-8s %-12s %-51s %-14s %-32s %s" {*}$row]
}

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------
# The global routes give no parasitics to nets that keep their metal, so the
# timer takes the global routes of the changed nets and the extracted wires of
# all others: the unchanged nets go to a SPEF, the estimate covers every net,
# and the SPEF then restores the unchanged ones.
extract_for_timing $platform/rcx_patterns.rules
set unchanged {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $changed} {
        lappend unchanged [sta::find_net [$net getName]]
    }
}
write_spef -nets $unchanged $flow_dir/unchanged_nets.spef
estimate_parasitics -global_routing
read_spef $flow_dir/unchanged_nets.spef

# Worst setup and hold slack of the paths through each changed net at each
# corner, and the least margin to its slew (ps) and capacitance (fF) limits
proc changed_paths {stage} {
    global reports corners changed
    set report $reports/eco2_changed_$stage.txt
    file delete $report
    set lines {}
    set worst {}
    set limits 0
    foreach net $changed {
        set name [$net getName]
        set sta_net [sta::find_net $name]
        set line [format "%-21s" $name]
        foreach corner $corners {
            foreach {side delay} {setup max hold min} {
                set ends [find_timing_paths -through $sta_net -path_delay $delay -scenes $corner]
                append line [format " %8s" [string trim [slack_ps $ends]]]
                if {[llength $ends]} {
                    lappend worst [sta::time_sta_ui [[lindex $ends 0] slack]]
                    report_checks -through $sta_net -path_delay $delay -scenes $corner \
                        -format full_clock_expanded -fields {slew capacitance fanout} >> $report
                }
            }
            sta::redirect_string_begin
            report_check_types -max_slew -max_capacitance -max_fanout -net $sta_net -scenes $corner
            set checks [sta::redirect_string_end]
            set stream [open $report a]
            puts $stream $checks
            close $stream
            set kind {}
            set margins [dict create]
            foreach text [split $checks \n] {
                if {[regexp {^max (\S+)$} $text -> kind]} {
                    continue
                }
                if {$kind ne "" && ![dict exists $margins $kind] && [regexp {(\S+) \((MET|VIOLATED)\)$} $text -> margin]} {
                    dict set margins $kind $margin
                }
            }
            foreach kind {slew capacitance} {
                append line [format " %8s" [expr {[dict exists $margins $kind] ? [dict get $margins $kind] : "-"}]]
            }
            incr limits [regexp -all {VIOLATED} $checks]
        }
        lappend lines $line
    }
    set head [format "%-21s" net]
    foreach corner $corners {
        foreach column {setup hold slew cap} {
            append head [format " %8s" "$corner $column"]
        }
    }
    set lines [linsert $lines 0 $head]
    set stream [open $reports/eco2_changed_$stage.summary w]
    puts $stream [join $lines \n]
    close $stream
    puts "eco2: paths through the changed nets at $stage, slack in ps\n[join $lines \n]"
    return [list [tcl::mathfunc::min {*}$worst] $limits]
}

endpoint_slacks global_route
lassign [changed_paths global_route] changed_slack limits
puts "eco2: at global route, worst slack through the changed nets [format %.1f $changed_slack] ps,\
      $limits limit violations"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/eco2_setup_global.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/eco2_hold_global.txt

# No cell may be added, so the stage cannot mend a miss here.
if {$changed_slack < 0 || $limits > 0} {
    error "eco2: at global route a path through a changed net has [format %.1f $changed_slack] ps of\
           slack, and $limits slew, load or fanout limits are broken"
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# The router moves wires of other nets to make way and routes anew every net
# with wire above its top layer, whatever their dont_touch or wire type. Each
# routed net outside the change therefore lends its wire to a special copy,
# which the router keeps, and takes it back after.
set held {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || $net in $changed} {
        continue
    }
    set copy [special_copy_of_wire $net $wire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $copy]
}
puts "eco2: [llength $held] routed nets held"

route_in_detail $::settings(route.time_limit) \
    -output_drc $reports/eco2_drc.txt \
    -bottom_routing_layer $::settings(routing.bottom_layer) \
    -top_routing_layer $::settings(eco.top_layer) \
    -verbose 1
foreach entry $held {
    lassign $entry net wire copy
    odb::dbSWire_destroy $copy
    $net clearSpecial
    $wire attach $net
}

# Spare gates and tie nets under dont_touch, as the base flow left them
foreach inst [$block getInsts] {
    if {[string match $::settings(spares.prefix)* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[is_tie_net $net]} {
        $net setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $reports/final_antennas.txt]
check_routes $reports/final_drc.txt
set markers [count_markers $reports/final_drc.txt]
set faults [count_wiring_faults]
puts "eco2: antennas $antennas, router markers $markers, wiring faults $faults"

# The database and DEF are written before extraction, which drops the
# router's patches. The GDS is merged from the DEF after the stage.
write_verilog $flow_dir/final.v
save_stage final

# ----------------------------------------------------------------------------
# Extracted timing at each corner
# ----------------------------------------------------------------------------
extract_for_timing $platform/rcx_patterns.rules
endpoint_slacks final
lassign [changed_paths final] changed_slack limits
set summary [list "antennas $antennas" "router_markers $markers" "wiring_faults $faults" \
    "nets_held [llength $held]" "nets_changed [llength $changed]"]
foreach corner $corners {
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
lappend summary "changed_wns_ps [format %.1f $changed_slack]" "changed_limit_violations $limits"
set stream [open $reports/final_summary.txt w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]

if {$markers > 0 || $antennas > 0 || $faults > 0 || $changed_slack < 0 || $limits > 0} {
    error "eco2: the route leaves $markers router markers, $antennas antenna violations and $faults\
           wiring faults, [format %.1f $changed_slack] ps through the changed nets and $limits broken limits"
}
