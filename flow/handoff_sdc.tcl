# ============================================================================
# handoff_sdc.tcl : constraints of one mode as resolved on the routed level
# ============================================================================
source [file join [file dirname [info script]] common.tcl]

set mode  $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)

# The port delays count from the mean clock arrival on the built tree, so the
# constraints are read after the parasitics, as sign-off reads them.
set ::clock_tree_built 1
read_libraries SS
read_db $::env(HANDOFF_DATABASE)
set_flow_dont_use
set_layers
set design [[ord::get_db_block] getName]
read_spef $views/${design}_SS.spef
read_constraints
set_propagated_clock [all_clocks]

write_sdc $views/${design}_$mode.sdc
puts "handoff: $design constraints of $mode, [llength [all_clocks]] clocks"
