# ============================================================================
# cts_nts_lane.tcl : register tree of the lane, SRAM clocks on it
# ============================================================================
# Sourced by cts.tcl.

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs and hardened blocks a tree of their
# own, clocked well before the registers. Their clock pins are taken off the
# clock net here and joined to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {![llength $pin] || ![sta::is_clock $pin]} {
            continue
        }
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
build_clock_tree $::settings(cts.max_skew) \
    -buf_list $::settings(cts.buffers) \
    -root_buf $::settings(cts.root_buffer) \
    -sink_clustering_size $::settings(cts.cluster_size) \
    -sink_clustering_max_diameter $::settings(cts.cluster_diameter)

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin gets a buffer of its own, with the root buffer's cell
# since an SRAM clock pin loads as much as a whole leaf of registers. The
# buffer is driven from the net of the ungated tree that brings the pin
# nearest the registers' mean arrival at SS. A gated branch would stop the
# SRAM's clock with its enable.
proc ungated {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
    }
}

proc arrival {pin corner} {
    set text ""
    catch {with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [ungated $inst]} {
        lappend tree_buffers $inst
    }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex $::settings(cts.corners) 0]
set ::clock_tree_built 1
set target [mean_clock_arrival clk $corner]
set ::clock_tree_built 0
set taps {}
foreach inst $tree_buffers {
    set time [arrival [$inst getName]/Y $corner]
    if {$time ne ""} {
        lappend taps [list $inst $time]
    }
}
puts "cts: registers' mean arrival [format %.1f $target] ps at $corner, [llength $taps] ungated tree nets to tap"

set master [[ord::get_db] findMaster $::settings(cts.root_buffer)]
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm root
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [centre [$inst getBBox]] x y
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Rank the taps by a first guess of the pin's arrival, then time the best
    # few and keep the closest.
    set guesses {}
    foreach tap $taps {
        lassign $tap driver time
        lassign [centre [$driver getBBox]] tx ty
        set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
        set guess [expr {$time + $::settings(cts.macro_buffer_delay) + $::settings(cts.macro_wire_delay) * $distance}]
        lappend guesses [list [expr {abs($guess - $target)}] $driver]
    }
    set best ""
    set best_error 0
    foreach guess [lrange [lsort -real -index 0 $guesses] 0 $::settings(cts.macro_trials)-1] {
        set driver [lindex $guess 1]
        set parent [[$driver findITerm Y] getNet]
        [$buffer findITerm A] connect $parent
        estimate_parasitics -placement
        set time [arrival [$inst getName]/[[$iterm getMTerm] getName] $corner]
        [$buffer findITerm A] disconnect
        if {$time eq ""} {
            continue
        }
        set error [expr {abs($time - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $parent
            set best_error $error
            set best_time $time
        }
    }
    if {$best eq ""} {
        error "cts: no tap of the ungated tree reaches [$inst getName]"
    }
    [$buffer findITerm A] connect $best
    puts "cts: [$inst getName] clocked from [$best getName] at [format %.1f $best_time] ps"
    incr index
}
global_connect
detailed_placement
