# ============================================================================
# place.tcl : port buffers, electrical repair and setup repair after placement
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage scan_stitch

set_max_fanout $::settings(place.max_fanout) [current_design]

# Every switching port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs

# buffer_ports leaves out inputs under case analysis (scan_en), so these get
# their buffer here.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"
        || [$port getName] in $clock_ports || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} {
        continue
    }
    set box [$port getBBox]
    set x [tcl::mathfunc::min [tcl::mathfunc::max [$box xMin] [$core xMin]] [$core xMax]]
    set y [tcl::mathfunc::min [tcl::mathfunc::max [$box yMin] [$core yMin]] [$core yMax]]
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_input -net_name ${name}_buffered
}

# A level whose timing repair would take a port's buffer out again (the
# grade's critical query inputs) holds the buffers of the ports that match
# place.hold_port_buffers.
if {[info exists ::settings(place.hold_port_buffers)]} {
    set held {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} {
            continue
        }
        set matched 0
        foreach pattern $::settings(place.hold_port_buffers) {
            if {[string match $pattern [$port getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend held [$inst getName]
            }
        }
    }
    set_dont_touch [get_cells $held]
    puts "place: [llength $held] port buffers held"
}
global_placement -incremental -timing_driven -density $::settings(place.density)

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::settings(place.setup_margin)
detailed_placement

save_stage place
