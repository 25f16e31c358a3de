# ============================================================================
# eco3.tcl : spare gates and flops of ECO 3 on a routed top
# ============================================================================
set scripts [file dirname [file normalize [info script]]]
source $scripts/common.tcl
# Port budgets count from the registers' mean clock arrival on the built tree.
set ::clock_tree_built 1
source $flow_dir/mapping.tcl

# The stage reads the DEF whose checksum make has just checked, so that the
# layout that was checked is the one that is changed.
set corners $::settings(cts.corners)
read_corner_libraries $corners
read_physical
read_def $::env(FLOW_START)
set_flow_dont_use

# The functional and the shift constraints go into modes of their own, so
# that the new scan links are timed beside the functional paths. The first
# mode named takes the place of the default one and keeps its scenes.
read_sdc -mode func $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty [library_files $corner]
}
set_mode func
set_layers

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports
set fixes $::settings(mapping.fixes)

proc microns {dbu} {
    format %.3f [ord::dbu_to_microns $dbu]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] - x y
    list $x $y
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc plain {name} {
    string map {\\ ""} $name
}

# The pin named "PIN of INSTANCE"
proc named_pin {reference} {
    global block
    if {![regexp {^(\S+) of (\S+)$} $reference -> pin name]} {
        error "eco3: '$reference' does not read PIN of INSTANCE"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco3: no instance is named $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco3: $name has no pin $pin"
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

# Routing layers above the change's top layer that a net's wire uses
proc upper_layers {net} {
    set top [[[ord::get_db_tech] findLayer $::settings(eco.top_layer)] getRoutingLevel]
    set wire [$net getWire]
    set found {}
    if {$wire eq "NULL"} {
        return $found
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top} {
            lappend found [$layer getName]
        }
    }
    return [lsort -unique $found]
}

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slack in ps to a pin or through a net in one scene, or "-"
proc slack_to {pin delay scene} {
    set ends [find_timing_paths -to $pin -path_delay $delay -scenes $scene -sort_by_slack]
    if {![llength $ends]} {
        return "-"
    }
    format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc slack_through {net delay scene} {
    set ends [find_timing_paths -through $net -path_delay $delay -scenes $scene -sort_by_slack]
    if {![llength $ends]} {
        return "-"
    }
    format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc worst_slack {delay scene} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc write_summary {name title lines} {
    global reports
    set stream [open $reports/$name.summary w]
    puts $stream [join $lines \n]
    close $stream
    puts "eco3: $title\n[join $lines \n]"
}

# ----------------------------------------------------------------------------
# Timing at the change's registers and through the tapped nets
# ----------------------------------------------------------------------------
# Setup and hold at SS and FF in the functional mode, one line each, with
# the whole block's worst slack last
proc endpoint_slacks {stage endpoints} {
    global reports corners
    set report $reports/eco3_endpoints_$stage.txt
    file delete $report
    set lines {}
    foreach {label name} $endpoints {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "eco3: no pin $name for the endpoint $label"
        }
        set line [format "%-22s" $label]
        foreach corner $corners {
            foreach {side delay} {setup max hold min} {
                append line [format "  %s %s %7s ps" $corner $side [slack_to $pin $delay $corner]]
                report_checks -to $pin -path_delay $delay -scenes $corner -format full_clock_expanded >> $report
            }
        }
        lappend lines $line
    }
    set line [format "%-22s" block]
    foreach corner $corners {
        foreach {side delay} {setup max hold min} {
            append line [format "  %s %s %7s ps" $corner $side [worst_slack $delay $corner]]
        }
    }
    lappend lines $line
    write_summary eco3_endpoints_$stage "endpoint slacks $stage" $lines
}

proc tapped_slacks {stage nets} {
    global corners
    set lines {}
    foreach name [lsort -unique $nets] {
        set net [sta::find_net $name]
        if {$net eq "NULL"} {
            error "eco3: the tapped net $name is not in the timer"
        }
        set line [format "%-24s" $name]
        foreach corner $corners {
            foreach {side delay} {setup max hold min} {
                append line [format " %s %s %7s" $corner $side [slack_through $net $delay $corner]]
            }
        }
        lappend lines $line
    }
    write_summary eco3_tapped_$stage "slack through the tapped nets at $stage, ps" $lines
}

set_wire_rc -clock -layer $::settings(cts.wire_layer)
extract_for_timing $platform/rcx_patterns.rules

set base_endpoints {}
foreach fix $fixes {
    foreach name $::settings($fix.endpoints) {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend base_endpoints [plain $name] "[plain $name]/D"
        }
    }
}
foreach reference $::settings(peak.near) {
    set iterm [named_pin $reference]
    lappend base_endpoints [plain [[$iterm getInst] getName]] [get_full_name [sta_pin $iterm]]
}
endpoint_slacks base $base_endpoints

# ----------------------------------------------------------------------------
# Nets and pins of the mapping
# ----------------------------------------------------------------------------
# Every name is found on the layout as read, before the first change.
set sources [dict create]
foreach key [lsort [array names ::settings nets.*]] {
    set net [[named_pin $::settings($key)] getNet]
    if {$net eq "NULL"} {
        error "eco3: $::settings($key) is on no net"
    }
    # The change routes below the held layers, so a tapped net must have no
    # wire there, or its rerouting would alter them.
    if {[llength [upper_layers $net]]} {
        error "eco3: [$net getName], tapped as [string range $key 5 end], has wire on [upper_layers $net]"
    }
    dict set sources [string range $key 5 end] $net
}

# Flops come first, each placed by the pins that its fix names as near.
set gates {}
set moves {}
foreach fix $fixes {
    foreach flop $::settings($fix.flops) {
        lappend gates [concat $fix flop $flop]
    }
    foreach gate $::settings($fix.gates) {
        lappend gates [concat $fix gate $gate]
    }
    foreach entry $::settings($fix.loads) {
        lassign $entry function reference
        lappend moves [list $function [named_pin $reference]]
    }
}

set functions [lmap gate $gates {lindex $gate 2}]
foreach gate $gates {
    foreach input [lrange $gate 4 end] {
        set source [lindex [split $input =] 1]
        if {![dict exists $sources $source] && $source ni $functions} {
            error "eco3: [lindex $gate 2] reads $source, which is neither a net nor a gate"
        }
    }
}
foreach move $moves {
    if {[lindex $move 0] ni $functions} {
        error "eco3: a load moves to [lindex $move 0], which is no gate"
    }
}


# ----------------------------------------------------------------------------
# Free spare cells
# ----------------------------------------------------------------------------
# A spare is free while each of its inputs but the clock is on a tie net and
# its output is open.
proc free_spares {} {
    global block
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
    return $spares
}

set spares [free_spares]
set free_before [dict create]
dict for {master cells} $spares {
    dict set free_before $master [llength $cells]
}
puts "eco3: [llength [concat {*}[dict values $spares]]] free spare cells"

# The free spare nearest a point, not yet taken, of one of the masters
# separated by "|"
proc nearest_spare {masters x y} {
    global spares taken
    set best {}
    set best_distance {}
    set candidates {}
    foreach master [split $masters |] {
        if {[dict exists $spares $master]} {
            lappend candidates {*}[dict get $spares $master]
        }
    }
    foreach candidate [lsort -index 0 $candidates] {
        lassign $candidate name inst cluster
        if {$name in $taken} {
            continue
        }
        lassign [inst_centre $inst] centre_x centre_y
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# ----------------------------------------------------------------------------
# Claims
# ----------------------------------------------------------------------------
# Each gate and flop is claimed in the order of the mapping. It takes the
# free spare of its master whose centre is nearest to the centroid of the
# pins that it joins and that stand in the layout: the drivers of the nets
# that it reads, the load pins that it takes over, and the outputs of the
# spares already claimed for gates that it reads. A flop's centroid is that
# of the pins that its fix names as near. Ties go to the first name.
set claims [dict create]
set taken {}
foreach gate $gates {
    lassign $gate fix kind function master
    set joined {}
    if {$kind eq "flop"} {
        foreach reference $::settings($fix.near) {
            lappend joined [named_pin $reference]
        }
    } else {
        foreach input [lrange $gate 4 end] {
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
    }
    set joined [lsort -unique $joined]
    if {![llength $joined]} {
        error "eco3: $function joins no pin of the layout"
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
    lassign [nearest_spare $master $centre_x $centre_y] best best_distance
    if {$best eq ""} {
        error "eco3: no free $master is left for $function"
    }
    lassign $best name inst cluster
    lappend taken $name
    dict set claims $function [list $inst $cluster $fix $kind]
    puts "eco3: $function takes $name, [microns $best_distance] um from\
          ([microns $centre_x], [microns $centre_y])"
}

# ----------------------------------------------------------------------------
# Shorter paths by exchange
# ----------------------------------------------------------------------------
# The first claims are greedy, so the gates claimed last stand far from the
# rest. Each gate is then moved to another free spare of its masters within
# reach, or exchanged with a gate of the same masters, wherever that lowers
# the cost: the longest wire path to a read data register, a quarter of the
# longest to a peak flop, whose next state has the whole cycle, and a twentieth
# of all the new wire. A path's length adds, at each gate, the half perimeter
# of the net that feeds it and a fixed step for the gate itself. The pins of
# relaxed gates count a quarter, and every net longer than 60 um pays ten
# times its excess, since a spare's small drive would break the slew limit on
# it. The flops stay.
proc point_of {function} {
    global claims
    inst_centre [lindex [dict get $claims $function] 0]
}

set relaxed {}
foreach fix $fixes {
    lappend relaxed {*}$::settings($fix.relaxed)
}

set fixed_points [dict create]
set readers [dict create]
set gate_inputs [dict create]
set gate_masters [dict create]
set read_ends {}
foreach gate $gates {
    lassign $gate fix kind function master
    set inputs [lmap input [lrange $gate 4 end] {lindex [split $input =] 1}]
    dict set gate_inputs $function $inputs
    dict set gate_masters $function [split $master |]
    foreach source $inputs {
        dict lappend readers $source $function
        if {[dict exists $sources $source] && ![dict exists $fixed_points $source]} {
            dict set fixed_points $source [lmap iterm [drivers [dict get $sources $source]] {pin_point $iterm}]
        }
    }
}
foreach move $moves {
    lassign $move function iterm
    dict lappend fixed_points $function [pin_point $iterm]
    lappend read_ends $function
}
set read_ends [lsort -unique $read_ends]

proc half_perimeter {points} {
    if {[llength $points] < 2} {
        return 0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc net_length {name} {
    global readers fixed_points claims relaxed
    set strict [expr {[dict exists $fixed_points $name] ? [dict get $fixed_points $name] : {}}]
    if {[dict exists $claims $name]} {
        lappend strict [point_of $name]
    }
    set all $strict
    if {[dict exists $readers $name]} {
        foreach reader [dict get $readers $name] {
            lappend all [point_of $reader]
            if {$reader ni $relaxed} {
                lappend strict [point_of $reader]
            }
        }
    }
    if {$name in $relaxed} {
        return [expr {[half_perimeter $all] / 4}]
    }
    set length [half_perimeter $strict]
    expr {$length + ([half_perimeter $all] - $length) / 4}
}

set step [ord::microns_to_dbu 20]
set long [ord::microns_to_dbu 60]

proc path_cost {} {
    global gates gate_inputs read_ends step long
    set lengths [dict create]
    set arrival [dict create]
    set flop_end 0
    foreach gate $gates {
        lassign $gate fix kind function
        foreach source [concat [list $function] [dict get $gate_inputs $function]] {
            if {![dict exists $lengths $source]} {
                dict set lengths $source [net_length $source]
            }
        }
        if {$kind eq "flop"} {
            dict set arrival $function 0
            continue
        }
        set latest 0
        foreach source [dict get $gate_inputs $function] {
            set from [expr {[dict exists $arrival $source] ? [dict get $arrival $source] : 0}]
            set latest [expr {max($latest, $from + [dict get $lengths $source])}]
        }
        dict set arrival $function [expr {$latest + $step}]
    }
    foreach gate $gates {
        lassign $gate fix kind function
        if {$kind eq "flop"} {
            set source [lindex [dict get $gate_inputs $function] 0]
            set flop_end [expr {max($flop_end, [dict get $arrival $source] + [dict get $lengths $source])}]
        }
    }
    set read_end 0
    foreach function $read_ends {
        set read_end [expr {max($read_end, [dict get $arrival $function] + [dict get $lengths $function])}]
    }
    set total 0
    set excess 0
    foreach length [dict values $lengths] {
        incr total $length
        set excess [expr {$excess + max(0, $length - $long)}]
    }
    return [list [expr {$read_end + $flop_end / 4.0 + $total / 20.0 + 10 * $excess}] $read_end $flop_end $total]
}

set reach [ord::microns_to_dbu 150]
set first_cost [path_cost]
set cost [lindex $first_cost 0]
for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    foreach gate $gates {
        lassign $gate fix kind function
        if {$kind eq "flop"} {
            continue
        }
        lassign [dict get $claims $function] inst cluster
        lassign [inst_centre $inst] x y
        set candidates {}
        foreach master [dict get $gate_masters $function] {
            if {![dict exists $spares $master]} {
                continue
            }
            foreach candidate [dict get $spares $master] {
                lassign [inst_centre [lindex $candidate 1]] cx cy
                if {abs($cx - $x) + abs($cy - $y) <= $reach} {
                    lappend candidates [lindex $candidate 1] [lindex $candidate 2]
                }
            }
        }
        foreach {other other_cluster} $candidates {
            if {$other eq $inst} {
                continue
            }
            set holder {}
            dict for {name claim} $claims {
                if {[lindex $claim 0] eq $other} {
                    set holder $name
                }
            }
            if {$holder ne "" && ([lindex [dict get $claims $holder] 3] eq "flop"
                    || [[$inst getMaster] getName] ni [dict get $gate_masters $holder])} {
                continue
            }
            set mine [dict get $claims $function]
            dict set claims $function [lreplace $mine 0 1 $other $other_cluster]
            if {$holder ne ""} {
                set theirs [dict get $claims $holder]
                dict set claims $holder [lreplace $theirs 0 1 $inst $cluster]
            }
            set trial [lindex [path_cost] 0]
            if {$trial < $cost} {
                set cost $trial
                set inst $other
                set cluster $other_cluster
                set improved 1
            } else {
                dict set claims $function $mine
                if {$holder ne ""} {
                    dict set claims $holder $theirs
                }
            }
        }
    }
    if {!$improved} {
        break
    }
}
set taken [lmap claim [dict values $claims] {[lindex $claim 0] getName}]
lassign $first_cost - first_read first_flop first_total
lassign [path_cost] - last_read last_flop last_total
puts "eco3: exchanges in [expr {$pass + 1}] passes took the longest read path from [microns $first_read]\
      to [microns $last_read] um, the longest flop path from [microns $first_flop] to [microns $last_flop] um\
      and the new wire from [microns $first_total] to [microns $last_total] um"
dict for {function claim} $claims {
    lassign $claim inst cluster
    puts "eco3: $function stands on [$inst getName]"
}

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------
# Each claimed flop joins one of the top's clk chains after a chain flop on
# the ungated register tree: its SI takes the net that fed the next flop's
# SI, its QN feeds that SI, and its SE joins the predecessor's scan_en net.
# Chains and predecessors are chosen so that the links add the least wire to
# the chains in sum, one flop to a chain.
proc ungated {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
            return 0
        }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

set stream [open $::env(FLOW_CHAINS)]
set chain_rows [lrange [split [string trim [read $stream]] \n] 1 end]
close $stream
set chains [dict create]
foreach row $chain_rows {
    lassign [split $row \t] chain position flop clock
    dict lappend chains $chain [list $position $flop $clock]
}
dict for {chain members} $chains {
    dict set chains $chain [lsort -integer -index 0 $members]
}

set flops {}
foreach gate $gates {
    if {[lindex $gate 1] eq "flop"} {
        lappend flops [lindex $gate 2]
    }
}
if {[llength $flops] != [llength $::settings(scan.chains)]} {
    error "eco3: [llength $flops] flops for [llength $::settings(scan.chains)] chains"
}

# Nearest eligible predecessor of each flop in each chain
set options [dict create]
foreach function $flops {
    lassign [inst_centre [lindex [dict get $claims $function] 0]] x y
    foreach chain $::settings(scan.chains) {
        set members [dict get $chains $chain]
        set best {}
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            lassign [lindex $members $index] position name clock
            if {$clock ne "clk"} {
                error "eco3: chain $chain holds $name on $clock"
            }
            set skip 0
            foreach pattern $::settings(scan.exclude) {
                if {[string match $pattern [plain $name]]} {
                    set skip 1
                }
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco3: chain $chain names $name, which the layout does not hold"
            }
            if {$skip || ![ungated $inst]} {
                continue
            }
            # The link's net loses its load, so it must have no wire on the
            # held layers either.
            set next [$block findInst [lindex [lindex $members [expr {$index + 1}]] 1]]
            if {[llength [upper_layers [[$next findITerm SI] getNet]]]} {
                continue
            }
            # The wire that the link adds to the chain
            lassign [inst_centre $inst] px py
            lassign [inst_centre $next] nx ny
            set distance [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y)
                                - abs($px - $nx) - abs($py - $ny)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $index $distance]
            }
        }
        if {$best eq ""} {
            error "eco3: chain $chain has no flop on the ungated tree for $function"
        }
        dict set options $function $chain $best
    }
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [concat [list $item] $rest]
        }
    }
    return $result
}

set best_order {}
set best_total {}
foreach order [permutations $::settings(scan.chains)] {
    set total 0
    foreach function $flops chain $order {
        set total [expr {$total + [lindex [dict get $options $function $chain] 1]}]
    }
    if {$best_total eq "" || $total < $best_total} {
        set best_order $order
        set best_total $total
    }
}

set links {}
foreach function $flops chain $best_order {
    set spare [lindex [dict get $claims $function] 0]
    set index [lindex [dict get $options $function $chain] 0]
    set members [dict get $chains $chain]
    set before [$block findInst [lindex [lindex $members $index] 1]]
    set after [$block findInst [lindex [lindex $members [expr {$index + 1}]] 1]]
    lappend links [list $chain $function $spare $before $after $index]
    lassign [inst_centre $before] px py
    lassign [inst_centre $spare] x y
    puts "eco3: $function ([$spare getName]) joins chain $chain after [plain [$before getName]],\
          [microns [expr {abs($px - $x) + abs($py - $y)}]] um away, before [plain [$after getName]]"
}

proc distance {first second} {
    lassign [inst_centre $first] x1 y1
    lassign [inst_centre $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set chain_flops {}
dict for {chain members} $chains {
    foreach member $members {
        lappend chain_flops [$block findInst [lindex $member 1]]
    }
}

# Every existing net that the change reads or moves a pin off, with its slack
# before the change
set tapped {}
dict for {name net} $sources {
    lappend tapped [$net getName]
}
foreach move $moves {
    lappend tapped [[[lindex $move 1] getNet] getName]
}
foreach link $links {
    lassign $link chain function spare before after
    set nearest [lindex [lsort -real -index 1 [lmap flop $chain_flops {list $flop [distance $flop $spare]}]] 0 0]
    lappend tapped [[[$before findITerm QN] getNet] getName] [[[$after findITerm SI] getNet] getName] \
        [[[$nearest findITerm SE] getNet] getName]
}
set tapped [lsort -unique $tapped]
tapped_slacks base $tapped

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

# Moves an input pin from its net to another, and notes both as changed
proc move_pin {iterm net} {
    global changed
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend changed $old
    }
    $iterm disconnect
    $iterm connect $net
    lappend changed $net
}

dict for {function claim} $claims {
    set inst [lindex $claim 0]
    $inst setDoNotTouch 0
    if {[$block findNet $function] ne "NULL"} {
        error "eco3: a net named $function is already in the layout"
    }
    set net [odb::dbNet_create $block $function]
    [$inst getFirstOutput] connect $net
    lappend changed $net
}

foreach gate $gates {
    set function [lindex $gate 2]
    set inst [lindex [dict get $claims $function] 0]
    foreach input [lrange $gate 4 end] {
        lassign [split $input =] pin source
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco3: [$inst getName] has no pin $pin for $function"
        }
        if {[dict exists $sources $source]} {
            move_pin $iterm [dict get $sources $source]
        } else {
            move_pin $iterm [$block findNet $source]
        }
    }
}

foreach move $moves {
    lassign $move function iterm
    move_pin $iterm [$block findNet $function]
}

# ----------------------------------------------------------------------------
# Scan connections and chain table
# ----------------------------------------------------------------------------
# A link longer than the buffer length is driven by a free spare buffer at
# its source, so that neither the predecessor's QN nor the new flop's QN
# carries the long wire. SE is taken from the chain flop nearest the new one.
proc claim_buffer {function x y} {
    global block claims taken gates changed
    lassign [nearest_spare BUFx4_ASAP7_75t_R|BUFx2_ASAP7_75t_R $x $y] best distance
    if {$best eq ""} {
        error "eco3: no free buffer is left for $function"
    }
    lassign $best name inst cluster
    lappend taken $name
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block $function]
    [$inst getFirstOutput] connect $net
    lappend changed $net
    dict set claims $function [list $inst $cluster scan buffer]
    lappend gates [list scan buffer $function [[$inst getMaster] getName]]
    puts "eco3: $function takes $name, [microns $distance] um from ([microns $x], [microns $y])"
    return $inst
}

set reach [ord::microns_to_dbu $::settings(scan.buffer_um)]
foreach link $links {
    lassign $link chain function spare before after index
    set feed [[$after findITerm SI] getNet]
    if {[distance $before $spare] > $reach} {
        lassign [pin_point [$before findITerm QN]] x y
        set buffer [claim_buffer scan_feed_$chain $x $y]
        move_pin [$buffer findITerm A] $feed
        set feed [$block findNet scan_feed_$chain]
    }
    move_pin [$spare findITerm SI] $feed

    set nearest [lindex [lsort -real -index 1 [lmap flop $chain_flops {list $flop [distance $flop $spare]}]] 0 0]
    move_pin [$spare findITerm SE] [[$nearest findITerm SE] getNet]

    set output [$block findNet $function]
    if {[distance $spare $after] > $reach} {
        lassign [pin_point [$spare findITerm QN]] x y
        set buffer [claim_buffer scan_link_$chain $x $y]
        move_pin [$buffer findITerm A] $output
        set output [$block findNet scan_link_$chain]
    }
    move_pin [$after findITerm SI] $output
    set members [dict get $chains $chain]
    dict set chains $chain [linsert $members [expr {$index + 1}] [list - [$spare getName] clk]]
}

# The chain table of the revision
set stream [open $flow_dir/scan_chains.tsv w]
puts $stream "chain\tposition\tflop\tclock"
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        lassign $member - name clock
        puts $stream "$chain\t$position\t$name\t$clock"
        incr position
    }
}
close $stream

global_route -end_incremental

# ----------------------------------------------------------------------------
# Timing on the global routes
# ----------------------------------------------------------------------------
# The global routes give no parasitics to nets that keep their metal, so the
# timer takes the global routes of the changed nets and the extracted wires of
# all others: the unchanged nets go to a SPEF, the estimate covers every net,
# and the SPEF then restores the unchanged ones.
proc global_parasitics {} {
    global block changed flow_dir platform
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
}

# Shift-mode setup and hold of each new scan link at each corner
proc link_slacks {stage} {
    global links corners reports
    set report $reports/eco3_links_$stage.txt
    file delete $report
    set lines {}
    set worst {}
    foreach link $links {
        lassign $link chain function spare before after
        foreach {label sink} [list "[plain [$before getName]] -> [$spare getName]" [$spare findITerm SI] \
                                   "[$spare getName] -> [plain [$after getName]]" [$after findITerm SI]] {
            set pin [sta_pin $sink]
            set line [format "%-3s %-62s" $chain $label]
            foreach corner $corners {
                foreach {side delay} {setup max hold min} {
                    set slack [slack_to $pin $delay ${corner}_shift]
                    append line [format " %s %s %8s" $corner $side $slack]
                    report_checks -to $pin -path_delay $delay -scenes ${corner}_shift \
                        -format full_clock_expanded >> $report
                }
            }
            lappend worst [list $sink [slack_to $pin min FF_shift]]
            lappend lines $line
        }
    }
    write_summary eco3_links_$stage "new scan links in shift mode at $stage, ps" $lines
    return $worst
}

global_parasitics

# A link that misses hold at FF by the margin takes a free spare buffer of
# the nearest cluster, from its source net to its sink pin.
set buffers 0
foreach entry [link_slacks global_route] {
    lassign $entry sink slack
    if {$slack eq "-" || $slack >= $::settings(eco.link_hold_margin)} {
        continue
    }
    lassign [pin_point $sink] x y
    set function "scan_delay_$buffers"
    incr buffers
    set inst [claim_buffer $function $x $y]
    move_pin [$inst findITerm A] [$sink getNet]
    move_pin $sink [$block findNet $function]
    puts "eco3: the link into [plain [[$sink getInst] getName]] had $slack ps of hold at FF and takes [$inst getName]"
}
if {$buffers} {
    global_route -start_incremental
    global_route -end_incremental
    global_parasitics
    link_slacks global_route_buffered
}

set changed [lsort -unique $changed]
set names [lsort [lmap net $changed {$net getName}]]
puts "eco3: [llength $changed] changed nets: [join $names]"
set stream [open $flow_dir/changed_nets.txt w]
puts $stream [join $names \n]
close $stream

# Worst setup and hold slack of the paths through each changed net at each
# corner, and the least margin to its slew (ps) and capacitance (fF) limits
proc changed_paths {stage} {
    global reports corners changed
    set report $reports/eco3_changed_$stage.txt
    file delete $report
    set lines {}
    set worst {}
    set limits 0
    foreach net $changed {
        set name [$net getName]
        set sta_net [sta::find_net $name]
        set line [format "%-24s" $name]
        foreach corner $corners {
            foreach {side delay} {setup max hold min} {
                set ends [find_timing_paths -through $sta_net -path_delay $delay -scenes $corner -sort_by_slack]
                if {[llength $ends]} {
                    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
                    append line [format " %8.1f" $slack]
                    lappend worst $slack
                    report_checks -through $sta_net -path_delay $delay -scenes $corner \
                        -format full_clock_expanded -fields {slew capacitance fanout} >> $report
                } else {
                    append line [format " %8s" -]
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
    set head [format "%-24s" net]
    foreach corner $corners {
        foreach column {setup hold slew cap} {
            append head [format " %8s" "$corner $column"]
        }
    }
    write_summary eco3_changed_$stage "paths through the changed nets at $stage, slack in ps" [linsert $lines 0 $head]
    return [list [tcl::mathfunc::min {*}$worst] $limits]
}

set after_endpoints $base_endpoints
foreach function $flops {
    lappend after_endpoints $function "[[lindex [dict get $claims $function] 0] getName]/D"
}
endpoint_slacks global_route $after_endpoints
tapped_slacks global_route $tapped
lassign [changed_paths global_route] changed_slack limits
puts "eco3: at global route, worst slack through the changed nets [format %.1f $changed_slack] ps,\
      $limits limit violations"

# No cell may be added, so the stage cannot mend a miss here.
if {$changed_slack < 0 || $limits > 0} {
    error "eco3: at global route a path through a changed net has [format %.1f $changed_slack] ps of\
           slack, and $limits slew, load or fanout limits are broken"
}

# ----------------------------------------------------------------------------
# Claim table
# ----------------------------------------------------------------------------
# The distance runs from the spare's output pin to the farthest pin that it
# drives.
set rows {}
foreach gate $gates {
    set function [lindex $gate 2]
    lassign [dict get $claims $function] inst cluster
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend inputs "[[$iterm getMTerm] getName]=[plain [[$iterm getNet] getName]]"
        }
    }
    set output [$inst getFirstOutput]
    lassign [pin_point $output] x y
    set driven {}
    set reach 0
    foreach iterm [loads [$output getNet]] {
        lappend driven "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        lassign [pin_point $iterm] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    lassign [$inst getLocation] origin_x origin_y
    lappend rows [list [$inst getName] [[$inst getMaster] getName] $cluster \
        [microns $origin_x] [microns $origin_y] $function [join [lsort $inputs] ,] \
        "[[$output getMTerm] getName]=[[$output getNet] getName]" [join [lsort $driven] ,] [microns $reach]]
}

set header {cell kind cluster x_um y_um function inputs output drives distance_um}
set stream [open $flow_dir/claims.tsv w]
puts $stream "# Spare cells claimed by revision $level, generated by flow/eco3.tcl."
puts $stream "# Not to be edited by hand: make compares each run's table with the committed one."
puts $stream [join $header \t]
foreach row $rows {
    puts $stream [join $row \t]
}
close $stream

# Free spares left, by master
set spares [free_spares]
set lines {}
dict for {master count} $free_before {
    set left [expr {[dict exists $spares $master] ? [llength [dict get $spares $master]] : 0}]
    lappend lines [format "%-22s %4d free before, %4d claimed, %4d left" $master $count \
        [expr {$count - $left}] $left]
}
write_summary eco3_spares "free spare cells by master" $lines

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# The router moves wires of other nets to make way and routes anew every net
# with wire above its top layer, whatever their dont_touch or wire type. Each
# routed net outside the change therefore lends its wire to a special copy,
# which the router keeps, and takes it back after.
proc hold_wires {free} {
    global block
    set held {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || $net in $free} {
            continue
        }
        set copy [special_copy_of_wire $net $wire]
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $copy]
    }
    return $held
}

proc release_wires {held} {
    foreach entry $held {
        lassign $entry net wire copy
        odb::dbSWire_destroy $copy
        $net clearSpecial
        $wire attach $net
    }
}

proc route_changed {report} {
    route_in_detail $::settings(route.time_limit) \
        -output_drc $report \
        -bottom_routing_layer $::settings(routing.bottom_layer) \
        -top_routing_layer $::settings(eco.top_layer) \
        -verbose 1
}

set held [hold_wires $changed]
set nets_held [llength $held]
puts "eco3: $nets_held routed nets held"
route_changed $reports/eco3_drc.txt
release_wires $held

# ----------------------------------------------------------------------------
# Short parallel runs on M4
# ----------------------------------------------------------------------------
# The kit's deck asks for 44 nm of parallel run between M4 wires on adjacent
# tracks (M4.S.5). LEF has no such rule, so the router ends wires beside via
# pads on the next track with runs of 1 to 34 nm. Every such run that touches
# a changed net, or a net of an earlier revision of the same masks
# (FLOW_RECHECK), is found on a written DEF, and the net is rerouted with a
# blockage over its own track there and every other wire held, until no run
# is left.
set recheck {}
if {[info exists ::env(FLOW_RECHECK)] && $::env(FLOW_RECHECK) ne ""} {
    set stream [open $::env(FLOW_RECHECK)]
    foreach name [split [string trim [read $stream]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco3: $name of $::env(FLOW_RECHECK) is not in the layout"
        }
        lappend recheck $net
    }
    close $stream
}

proc short_runs {nets} {
    global flow_dir platform
    write_def $flow_dir/runs.def
    set stream [open $flow_dir/runs_nets.txt w]
    puts $stream [join [lsort -unique [lmap net $nets {$net getName}]] \n]
    close $stream
    set output [exec python3 $::scripts/parallel_runs.py --def $flow_dir/runs.def \
        --lef $platform/lef/asap7_tech_1x_201209.lef --net-list $flow_dir/runs_nets.txt --list]
    file delete $flow_dir/runs.def
    set runs {}
    foreach line [split $output \n] {
        set fields [split $line \t]
        if {[llength $fields] == 7 && [string is double -strict [lindex $fields 0]]} {
            lappend runs $fields
        }
    }
    return $runs
}

# The net to reroute is the shorter of the checked nets at the run, and its
# blockage covers its own track over the run and one pitch to either side,
# so that its wire there ends past the tip spacing or moves to another track.
set m4 [[ord::get_db_tech] findLayer M4]
set width [$m4 getWidth]
set beyond [$m4 getPitch]
set checked [concat $changed $recheck]
set by_name [dict create]
foreach net $checked {
    dict set by_name [plain [$net getName]] $net
}
set repaired {}
set blockages {}
set found {}
for {set round 1} {1} {incr round} {
    set runs [short_runs $checked]
    puts "eco3: [llength $runs] short runs on M4 at round $round"
    if {![llength $runs]} {
        break
    }
    if {$round > $::settings(eco.run_repair_rounds)} {
        error "eco3: [llength $runs] short runs on M4 are left after [expr {$round - 1}] rounds of repair"
    }
    set rerouted {}
    foreach run $runs {
        lassign $run x0 x1 y_lower y_upper length lower upper
        set choices {}
        foreach side {lower upper} {
            foreach name [split [set $side] ,] {
                if {[dict exists $by_name $name]} {
                    set net [dict get $by_name $name]
                    lappend choices [list [[$net getWire] getLength] $name $side $net]
                }
            }
        }
        lassign [lindex [lsort -integer -index 0 [lsort -index 1 $choices]] 0] - name side net
        if {$side eq "lower"} {
            set bottom [expr {[ord::microns_to_dbu $y_lower] - $width}]
        } else {
            set bottom [ord::microns_to_dbu $y_upper]
        }
        set left [expr {[ord::microns_to_dbu $x0] - $beyond}]
        set right [expr {[ord::microns_to_dbu $x1] + $beyond}]
        lappend blockages [odb::dbObstruction_create $block $m4 $left $bottom $right [expr {$bottom + $width}]]
        puts "eco3: run of $length nm at ([format %.3f $x0], $y_lower) between $lower and $upper,\
              $name rerouted off M4 from [format %.3f [ord::dbu_to_microns $left]] to\
              [format %.3f [ord::dbu_to_microns $right]] um"
        lappend rerouted $net
        lappend found [join [concat $round $run $name] \t]
    }
    set rerouted [lsort -unique $rerouted]

    # Each net's pins are joined again, so that the global route takes it up
    global_route -start_incremental
    foreach net $rerouted {
        $net setDoNotTouch 0
        odb::dbWire_destroy [$net getWire]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
    }
    global_route -end_incremental
    set held [hold_wires $rerouted]
    route_changed $reports/eco3_repair_drc_$round.txt
    release_wires $held
    lappend repaired {*}$rerouted
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
set repaired [lsort -unique $repaired]
set names [lsort [lmap net $repaired {$net getName}]]
puts "eco3: [llength $repaired] nets rerouted for [llength $found] short runs on M4: [join $names]"
set stream [open $flow_dir/repaired_nets.txt w]
puts $stream [join $names \n]
close $stream
set stream [open $reports/eco3_short_runs.txt w]
puts $stream [join {round x0_um x1_um y_lower_um y_upper_um run_nm lower_nets upper_nets rerouted} \t]
puts $stream [join $found \n]
close $stream

# The repaired nets of an earlier revision are timed and listed with the
# changed nets from here on.
set changed [lsort -unique [concat $changed $repaired]]
set stream [open $flow_dir/changed_nets.txt w]
puts $stream [join [lsort [lmap net $changed {$net getName}]] \n]
close $stream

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
puts "eco3: antennas $antennas, router markers $markers, wiring faults $faults"

# The database and DEF are written before extraction, which drops the
# router's patches. The GDS is merged from the DEF after the stage.
write_verilog $flow_dir/final.v
save_stage final

# ----------------------------------------------------------------------------
# Extracted timing at each corner
# ----------------------------------------------------------------------------
extract_for_timing $platform/rcx_patterns.rules
endpoint_slacks final $after_endpoints
tapped_slacks final $tapped
lassign [changed_paths final] changed_slack limits
set link_worst [tcl::mathfunc::min {*}[lmap entry [link_slacks final] {lindex $entry 1}]]
set summary [list "antennas $antennas" "router_markers $markers" "wiring_faults $faults" \
    "nets_held $nets_held" "nets_changed [llength $changed]" "nets_repaired [llength $repaired]" "link_buffers $buffers"]
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
        > $reports/final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
        > $reports/final_hold_$corner.txt
    report_checks -path_delay min -scenes ${corner}_shift -group_path_count 10 -format full_clock_expanded \
        > $reports/final_shift_hold_$corner.txt
    report_clock_latency -scenes $corner > $reports/final_latency_$corner.txt
    report_clock_skew -scenes $corner >> $reports/final_latency_$corner.txt
    lappend summary "setup_wns_ps_$corner [worst_slack max $corner]"
    lappend summary "hold_wns_ps_$corner [worst_slack min $corner]"
    lappend summary "shift_hold_wns_ps_$corner [worst_slack min ${corner}_shift]"
}
lappend summary "changed_wns_ps [format %.1f $changed_slack]" "changed_limit_violations $limits" \
    "link_hold_ps_FF [format %.1f $link_worst]"
set stream [open $reports/final_summary.txt w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]

if {$markers > 0 || $antennas > 0 || $faults > 0 || $changed_slack < 0 || $limits > 0 || $link_worst < 0} {
    error "eco3: the route leaves $markers router markers, $antennas antenna violations and $faults\
           wiring faults, [format %.1f $changed_slack] ps through the changed nets, $limits broken limits\
           and [format %.1f $link_worst] ps of shift hold on a new link"
}
