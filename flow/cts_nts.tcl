# ============================================================================
# cts_nts.tcl : clock trunk, H-tree and leaf trees of the block
# ============================================================================
# Sourced by cts.tcl.

set db [ord::get_db]
set trunk_master [$db findMaster $::settings(cts.trunk_buffer)]
set delay_master [$db findMaster $::settings(cts.delay_buffer)]
set step [ord::microns_to_dbu $::settings(cts.trunk_step)]
set built {}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {master name input x y} {
    global block built
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend built $buffer
    return $output
}

# A buffer right after the driver of a net, which takes over all its loads
proc push_buffer {master net name} {
    global block
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    lassign [centre [[$net getFirstOutput] getInst]] x y
    set output [add_buffer $master $name $net $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
}

# A straight run of buffers from one point to another, at most a step apart
proc add_run {master name input from to} {
    global step
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
        set net [add_buffer $master "${name}_$i" $net $x $y]
    }
    return $net
}

proc arrival {pin clock corner} {
    set text ""
    catch {with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Mean arrival at the registers of one set of sinks
proc mean_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [arrival $pin $clock $corner]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no arrival found for [llength $pins] pins of $clock"
    }
    return [expr {$sum / $count}]
}

# Register clock pins below a leaf root, through the gates and buffers that
# the tree builder leaves in place
proc register_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[string match ICG* [$master getName]] || [string match BUF* [$master getName]]
                || [string match INV* [$master getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate whose registers spread along the spine gets a clone for each stretch
# of cts.gate_span, and every gate stands at the middle of its registers. One
# gated tree across the spine comes out far later than the others, and every
# group would be delayed to it.
set gate_span [ord::microns_to_dbu $::settings(cts.gate_span)]
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![[[$iterm getInst] getMaster] isSequential]} {
            error "cts: [$gate getName] drives [[$iterm getInst] getName], which is not a register"
        }
        lassign [centre [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
    }
    if {![llength $loads]} {
        continue
    }

    set stretches {}
    set stretch {}
    foreach load [lsort -integer -index 0 $loads] {
        if {[llength $stretch] && [lindex $load 0] - [lindex $stretch 0 0] > $gate_span} {
            lappend stretches $stretch
            set stretch {}
        }
        lappend stretch $load
    }
    lappend stretches $stretch

    set index 0
    foreach stretch $stretches {
        if {$index == 0} {
            set target $gate
        } else {
            set target [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
            foreach iterm [$gate getITerms] {
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {$net ne "NULL" && $pin ne "GCLK"} {
                    [$target findITerm $pin] connect $net
                }
            }
            set gated [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone_$index"]
            $gated setSigType CLOCK
            [$target findITerm GCLK] connect $gated
            foreach load $stretch {
                [lindex $load 2] disconnect
                [lindex $load 2] connect $gated
            }
        }
        set sum_x 0
        set sum_y 0
        foreach load $stretch {
            incr sum_x [lindex $load 0]
            incr sum_y [lindex $load 1]
        }
        $target setLocation [expr {$sum_x / [llength $stretch]}] [expr {$sum_y / [llength $stretch]}]
        $target setPlacementStatus PLACED
        incr index
    }
    if {$index > 1} {
        puts "cts: [$gate getName] split into $index gates for [llength $loads] registers"
    }
}

# ----------------------------------------------------------------------------
# Sinks of each clock
# ----------------------------------------------------------------------------
set core_port [$block findBTerm $::settings(cts.core_port)]
set core_net [$core_port getNet]
set lane_pins {}
set core_sinks {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend lane_pins $iterm
    } else {
        lappend core_sinks $iterm
    }
}
set register_port [$block findBTerm $::settings(cts.register_port)]
set register_net [$register_port getNet]
set register_sinks [$register_net getITerms]
puts "cts: [llength $lane_pins] lane clock pins, [llength $core_sinks] top sinks on clk, [llength $register_sinks] on axi_clk"
foreach iterm [concat $lane_pins $core_sinks $register_sinks] {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk and H-tree of clk
# ----------------------------------------------------------------------------
# The trunk runs from the north pin down the centre channel to the middle of
# the spine. There the H-tree splits to the middle of each half and again to
# the four points where a north and a south lane's clock pins face each
# other across the spine.
set core [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [centre $core_port] port_x port_y
set root_y [expr {[$core yMax] - [ord::microns_to_dbu 1.0]}]
set trunk_top [add_buffer $trunk_master clk_root $core_net $port_x $root_y]
set trunk [add_run $trunk_master clk_trunk $trunk_top [list $port_x $root_y] [list $port_x $spine_y]]

set columns {}
foreach iterm $lane_pins {
    lassign [centre [$iterm getInst]] lane_x lane_y
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend columns $pin_x $iterm
}
set tap_xs [lsort -integer [dict keys $columns]]
if {[llength $tap_xs] != 4} {
    error "cts: expected four columns of lane clock pins, found [llength $tap_xs]"
}
set tap_nets {}
set branch_xs {}
set branch_nets {}
foreach half {0 1} {
    set left [lindex $tap_xs [expr {2 * $half}]]
    set right [lindex $tap_xs [expr {2 * $half + 1}]]
    set branch_x [expr {($left + $right) / 2}]
    set branch [add_run $trunk_master clk_branch_$half $trunk [list $port_x $spine_y] [list $branch_x $spine_y]]
    lappend branch_xs $branch_x
    dict set branch_nets $branch_x $branch
    foreach tap_x [list $left $right] {
        set column [lsearch $tap_xs $tap_x]
        set tap [add_run $trunk_master clk_tap_$column $branch [list $branch_x $spine_y] [list $tap_x $spine_y]]
        foreach iterm [dict get $columns $tap_x] {
            $iterm connect $tap
        }
        dict set tap_nets $tap_x $tap
    }
}

# ----------------------------------------------------------------------------
# Leaf roots of the top's own registers
# ----------------------------------------------------------------------------
# Each top sink on clk joins one of the two halves of the spine. Registers
# and clock gates get roots of their own, because the tree builder does not
# balance a gated branch against the others. All roots stand at the foot of
# the trunk and hang on its first net, ahead of the lanes' H-tree, so that
# each can be delayed to the lanes' registers on its own. axi_clk gets the
# same from its own pin at the west end.
set leaf_roots {}
proc add_roots {name clock input sinks x y} {
    global trunk_master leaf_roots
    set registers {}
    set gates {}
    foreach iterm $sinks {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    foreach kind {registers gates} {
        set members [set $kind]
        if {![llength $members]} {
            continue
        }
        set net [add_buffer $trunk_master ${name}_$kind $input $x $y]
        foreach iterm $members {
            $iterm connect $net
        }
        dict set leaf_roots ${name}_$kind [list $clock $net]
        puts "cts: root ${name}_$kind with [llength $members] sinks"
    }
}

set groups {}
foreach branch_x $branch_xs {
    dict set groups $branch_x {}
}
foreach iterm $core_sinks {
    lassign [centre [$iterm getInst]] x y
    set nearest [lindex $branch_xs 0]
    foreach branch_x $branch_xs {
        if {abs($branch_x - $x) < abs($nearest - $x)} {
            set nearest $branch_x
        }
    }
    dict lappend groups $nearest $iterm
}
foreach branch_x $branch_xs half {0 1} {
    add_roots clk_$half clk $trunk_top [dict get $groups $branch_x] \
        $port_x [expr {$spine_y + [ord::microns_to_dbu 2.16]}]
}

lassign [centre $register_port] axi_x axi_y
set axi_x [expr {max($axi_x, [$core xMin] + [ord::microns_to_dbu 1.0])}]
set axi_root [add_buffer $trunk_master axi_clk_root $register_net $axi_x $axi_y]
add_roots axi_clk axi_clk $axi_root $register_sinks [expr {$axi_x + [ord::microns_to_dbu 3.0]}] $axi_y

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# Trees are built below the leaf roots alone, so the trunk stays as placed.
# Gated nets must be listed too, or they get no tree.
set tree_nets {}
dict for {name root} $leaf_roots {
    lappend tree_nets [[lindex $root 1] getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend tree_nets [$gated getName]
        }
    }
}
set_dont_touch [get_cells [lmap inst $built {$inst getName}]]
build_clock_tree $::settings(cts.max_skew) -clk_nets $tree_nets \
    -buf_list $::settings(cts.buffers) \
    -root_buf $::settings(cts.root_buffer) \
    -sink_clustering_size $::settings(cts.cluster_size) \
    -sink_clustering_max_diameter $::settings(cts.cluster_diameter)

# ----------------------------------------------------------------------------
# Delay of the leaf roots
# ----------------------------------------------------------------------------
# The lanes' registers are clocked their own insertion delay after their
# pins. A gated branch's tree is as deep as its register count needs, so the
# gates with many registers come last. The target is the latest group once
# the tree is built, measured at SS, and it stays put, so the rounds end.
# The lanes take trunk buffers below the trunk, the other roots delay
# buffers right after their root buffer, and each early gate one in front
# of its clock pin. A root that is far short takes several at once.
set corner [lindex $::settings(cts.corners) 0]
set stream [open $::env(FLOW_LANE_CLOCK)]
set lane_insertion [string trim [read $stream]]
close $stream
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pins {}
foreach iterm $lane_pins {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock gates below a leaf root, with the register clock pins behind each
proc gate_groups {net} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            dict set groups [$inst getName] [register_pins [[$inst findITerm GCLK] getNet]]
        } elseif {[string match BUF* $name] || [string match INV* $name]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set groups [dict merge $groups [gate_groups [$output getNet]]]
            }
        }
    }
    return $groups
}

# The hand-placed cells are held only while the tree builder runs, since the
# delay buffers below are wired in beside them.
unset_dont_touch [get_cells [lmap inst $built {$inst getName}]]
set half_step [expr {$::settings(cts.delay_step) / 2}]
for {set round 1} {$round <= $::settings(cts.delay_rounds)} {incr round} {
    set lanes [expr {[mean_arrival $pins clk $corner] + $lane_insertion}]
    set times [dict create]
    set gate_times [dict create]
    if {$round == 1} {
        set target $lanes
    }
    dict for {name root} $leaf_roots {
        lassign $root clock net
        if {[string match *_gates $name]} {
            set latest ""
            dict for {gate members} [gate_groups $net] {
                if {[llength $members]} {
                    set time [mean_arrival $members $clock $corner]
                    dict set gate_times $gate $time
                    if {$latest eq "" || $time > $latest} {
                        set latest $time
                    }
                }
            }
            dict set times $name $latest
        } else {
            dict set times $name [mean_arrival [register_pins $net] $clock $corner]
        }
        if {$round == 1} {
            set target [expr {max($target, [dict get $times $name])}]
        }
    }
    puts "cts: round $round, target [format %.1f $target] ps, lanes' registers at [format %.1f $lanes] ps, [join [lmap {name time} $times {format "%s %.1f" $name $time}] {, }]"

    set changed 0
    if {$target - $lanes > $half_step} {
        push_buffer $trunk_master $trunk clk_trunk_extra_$round
        set changed 1
    }
    dict for {name root} $leaf_roots {
        lassign $root clock net
        set time [dict get $times $name]
        if {$target - $time > $half_step} {
            set count [expr {max(1, int(($target - $time) / (2 * $::settings(cts.delay_step))))}]
            for {set i 0} {$i < $count} {incr i} {
                push_buffer $delay_master $net ${name}_extra_${round}_$i
            }
            set changed 1
        } elseif {[string match *_gates $name]} {
            dict for {gate members} [gate_groups $net] {
                if {[dict exists $gate_times $gate] && $target - [dict get $gate_times $gate] > $half_step} {
                    set inst [$block findInst $gate]
                    set pin [$inst findITerm CLK]
                    lassign [centre $inst] x y
                    set label [string map {\\ {} . _ [ _ ] _} $gate]
                    set output [add_buffer $delay_master ${label}_delay_$round [$pin getNet] $x $y]
                    $pin disconnect
                    $pin connect $output
                    set changed 1
                }
            }
        }
    }
    if {!$changed} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: lanes' registers at [format %.1f [expr {[mean_arrival $pins clk $corner] + $lane_insertion}]] ps"
dict for {name root} $leaf_roots {
    lassign $root clock net
    puts "cts: $name registers at [format %.1f [mean_arrival [register_pins $net] $clock $corner]] ps"
}
set_dont_touch [get_cells [lmap inst $built {$inst getName}]]
