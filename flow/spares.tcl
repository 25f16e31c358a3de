# ============================================================================
# spares.tcl : fixed spare cell clusters on a regular grid
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage global_place

set block [ord::get_db_block]
set prefix $::settings(spares.prefix)

proc centre {box} {
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc corners {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

# ----------------------------------------------------------------------------
# Rows, obstacles and logic cells
# ----------------------------------------------------------------------------
set stream [open $flow_dir/spares_rows.tsv w]
foreach row [$block getRows] {
    set site [ord::dbu_to_microns [[$row getSite] getWidth]]
    puts $stream [join [concat [corners [$row getBBox]] [$row getOrient] $site] \t]
}
close $stream

set obstacles [open $flow_dir/spares_obstacles.tsv w]
set cells [open $flow_dir/spares_cells.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $obstacles [join [concat macro [corners [$inst getBBox]]] \t]
    } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
        puts $obstacles [join [concat cell [corners [$inst getBBox]]] \t]
    } elseif {[$master getType] eq "CORE"} {
        puts $cells [join [concat [centre [$inst getBBox]] [list [$inst getName]]] \t]
    }
}
close $obstacles
close $cells

exec python3 flow/spare_cells.py --settings $::env(FLOW_SETTINGS) \
    --rows $flow_dir/spares_rows.tsv --obstacles $flow_dir/spares_obstacles.tsv \
    --cells $flow_dir/spares_cells.tsv --output $flow_dir/spares_plan.tcl \
    --report $flow_dir/spares_clusters.tsv >@ stdout

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# Every input is tied low by a tie cell of its own cluster, in turn, and the
# flops hang on the clock net, ahead of the tree. A flop with a tied clock
# would stand unclocked in the timer. The flops stay off dont_touch, which
# the tree builder refuses on a sink.
set clock_net [[$block findBTerm $::settings(spares.clock)] getNet]
set db [ord::get_db]
set members [dict create]

proc spare_cell {cluster name master x y orient role} {
    global block db members
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    dict lappend members $cluster [list $inst $role]
}

proc spare_ties {cluster} {
    global block members clock_net
    set ties {}
    foreach member [dict get $members $cluster] {
        lassign $member inst role
        if {$role eq "tie"} {
            set net [odb::dbNet_create $block "[$inst getName]_net"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            lappend ties $net
        }
    }
    set turn 0
    foreach member [dict get $members $cluster] {
        lassign $member inst role
        if {$role eq "tie"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            $iterm connect [lindex $ties [expr {$turn % [llength $ties]}]]
            incr turn
        }
    }
    foreach member [dict get $members $cluster] {
        set inst [lindex $member 0]
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
}

source $flow_dir/spares_plan.tcl
global_connect

# ----------------------------------------------------------------------------
# Global placement round the clusters
# ----------------------------------------------------------------------------
# The first placement only showed where the logic stands. Placed again with
# the clusters fixed, the logic flows round them instead of being pushed off
# them by legalization.
global_placement -timing_driven -density $::settings(place.density)

set count 0
foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
        incr count
    }
}
puts "spares: $count spare cells in [dict size $members] clusters"

save_stage spares
