# ============================================================================
# handoff_check_timing.tcl : time a level from its netlist, SDC and SPEF
# ============================================================================
# Reads the delivered files only, with the neighbouring views as the block's
# integrator would: the netlist is linked against Liberty, one mode's SDC is
# read, and each corner takes its own SPEF.
source [file join [file dirname [info script]] common.tcl]

set design $::env(HANDOFF_DESIGN)
set mode   $::env(HANDOFF_MODE)
set views  $::env(HANDOFF_DIR)
set corners {SS TT FF}

proc fail {message} {
    puts "handoff check: FAIL $message"
    exit 1
}

read_corner_libraries $corners
read_verilog $views/$design.v
link_design $design
read_sdc $views/${design}_$mode.sdc
puts "handoff check: $design.v and ${design}_$mode.sdc, [llength [all_inputs]] inputs,\
      [llength [all_outputs]] outputs, clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver without parasitics is allowed only where its net has no load, as
# on the unused carry outputs of the adder cells. The annotation count sees
# one corner only, so every corner's file must hold as many nets.
set net_counts {}
foreach corner $corners {
    set spef $views/${design}_$corner.spef
    read_spef -corner $corner $spef
    set stream [open $spef]
    set count 0
    while {[gets $stream line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr count
        }
    }
    close $stream
    lappend net_counts $count
}
if {[llength [lsort -unique $net_counts]] != 1} {
    fail "${design}_*.spef hold different numbers of nets at $corners: $net_counts"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "partially annotated drivers in ${design}_*.spef"
}
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        incr unannotated
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            fail "$name drives a load but has no parasitics"
        }
    }
}
puts "handoff check: SPEF read at $corners, $unannotated unloaded drivers without parasitics"

# ----------------------------------------------------------------------------
# Slack at each corner
# ----------------------------------------------------------------------------
# The slacks are printed, not judged: the level's own sign-off judges them.
foreach corner $corners {
    puts [format "handoff check: %s %s %s, setup %.1f ps, hold %.1f ps" $design $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts "handoff check: PASS $design netlist, $mode SDC and SPEF"
