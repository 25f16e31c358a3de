# ============================================================================
# handoff.tcl : LEF, Liberty and SPEF of a routed level
# ============================================================================
# One corner a session, as for the lane's views in the block flow: with
# several corners loaded, every view would get the slow clock-to-output.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(HANDOFF_CORNER)
set views  $::env(HANDOFF_DIR)

set ::clock_tree_built 1
read_libraries $corner
read_db $::env(HANDOFF_DATABASE)
set_flow_dont_use
read_constraints
set_layers
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
set spef   $views/${design}_$corner.spef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The platform has one set of extraction rules, so the SPEF of every corner
# comes from the same rules. The timer then reads the file back, so that the
# timing model rests on the delivered parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Abstract and timing model
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "handoff: $design at $corner, mean clk arrival [format %.1f [mean_clock_arrival clk]] ps"
