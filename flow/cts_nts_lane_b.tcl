# ============================================================================
# cts_nts_lane_b.tcl : register tree of the lane, gated SRAM clocks
# ============================================================================
# Sourced by cts.tcl.

# ----------------------------------------------------------------------------
# SRAM gates off the tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin is driven by its own clock gate. The tree builder skips
# a gate whose output net has one sink, so the gate would drive the macro's
# pin itself, late and with a slow edge. Each gate's clock pin is taken off
# the clock net here, and the gate is joined to the register tree once the
# tree is built, with a buffer of its own in front of the macro.
set srams {}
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
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            error "cts: the clock pin of [$inst getName] is not driven by a clock gate"
        }
        set gate [$driver getInst]
        set gate_clock [$gate findITerm CLK]
        if {[$gate_clock getNet] eq "NULL"} {
            error "cts: gate [$gate getName] has no clock"
        }
        lappend srams [list $inst $iterm $gate $net]
        $gate_clock disconnect
    }
}
puts "cts: [llength $srams] SRAM gates taken off the tree"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
build_clock_tree $::settings(cts.max_skew) \
    -buf_list $::settings(cts.buffers) \
    -root_buf $::settings(cts.root_buffer) \
    -sink_clustering_size $::settings(cts.cluster_size) \
    -sink_clustering_max_diameter $::settings(cts.cluster_diameter)

# ----------------------------------------------------------------------------
# Gate and buffer at each SRAM clock pin
# ----------------------------------------------------------------------------
# The buffer stands just outside the macro's halo in front of the clock pin,
# and the gate just beyond it, so the gated net and the buffer's output stay
# a few microns long.
set master [[ord::get_db] findMaster $::settings(cts.root_buffer)]
set halo [ord::microns_to_dbu $::settings(macros.halo)]
set offset [ord::microns_to_dbu $::settings(cts.gate_offset)]
set index 0
set buffered {}
foreach entry $srams {
    lassign $entry inst iterm gate gated
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    if {!$found} {
        error "cts: no shape of the clock pin of [$inst getName]"
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set buffer_width [[$buffer getMaster] getWidth]
    set gate_width [[$gate getMaster] getWidth]
    set row_height [[$buffer getMaster] getHeight]
    set bottom [expr {$y - $row_height / 2}]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set buffer_x [expr {[$box xMin] - $halo - $offset - $buffer_width}]
        set gate_x [expr {$buffer_x - $offset - $gate_width}]
    } else {
        set buffer_x [expr {[$box xMax] + $halo + $offset}]
        set gate_x [expr {$buffer_x + $buffer_width + $offset}]
    }
    $buffer setLocation $buffer_x $bottom
    $buffer setPlacementStatus PLACED
    $gate setLocation $gate_x $bottom
    $gate setPlacementStatus PLACED
    lappend buffered [list $inst $iterm $gate $buffer]
    incr index
}
detailed_placement

# ----------------------------------------------------------------------------
# Gates on the register tree
# ----------------------------------------------------------------------------
# Each gate's clock pin is driven from the net of the ungated tree that brings
# its SRAM pin nearest the registers' mean arrival at SS. A gated branch
# would stop the SRAM's clock with another unit's enable.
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
    if {[string match clkbuf_* [$inst getName]] && ![string match clkbuf_sram_* [$inst getName]]
        && [ungated $inst]} {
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

foreach entry $buffered {
    lassign $entry inst iterm gate buffer
    set gate_clock [$gate findITerm CLK]
    set sram_pin [$inst getName]/[[$iterm getMTerm] getName]
    lassign [centre [$gate getBBox]] x y

    # Rank the taps by a first guess of the SRAM pin's arrival, then time the
    # best few and keep the closest.
    set guesses {}
    foreach tap $taps {
        lassign $tap driver time
        lassign [centre [$driver getBBox]] tx ty
        set distance [ord::dbu_to_microns [expr {abs($tx - $x) + abs($ty - $y)}]]
        set guess [expr {$time + $::settings(cts.gate_delay) + $::settings(cts.macro_buffer_delay)
                         + $::settings(cts.macro_wire_delay) * $distance}]
        lappend guesses [list [expr {abs($guess - $target)}] $driver]
    }
    set best ""
    set best_error 0
    foreach guess [lrange [lsort -real -index 0 $guesses] 0 $::settings(cts.macro_trials)-1] {
        set driver [lindex $guess 1]
        set parent [[$driver findITerm Y] getNet]
        $gate_clock connect $parent
        estimate_parasitics -placement
        set time [arrival $sram_pin $corner]
        $gate_clock disconnect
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
        error "cts: no tap of the ungated tree reaches [$inst getName] through [$gate getName]"
    }
    $gate_clock connect $best
    estimate_parasitics -placement
    set gate_time [arrival [$gate getName]/CLK $corner]
    puts "cts: [$gate getName] clocked from [$best getName], gate at [format %.1f $gate_time] ps,\
          [$inst getName] at [format %.1f $best_time] ps"
}
global_connect
detailed_placement
