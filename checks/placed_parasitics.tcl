# ============================================================================
# placed_parasitics.tcl : estimated parasitics of a placed level
# ============================================================================
# Stands in for the extracted parasitics until a level has its routed
# sign-off run. The estimate follows the placement, so its figures are
# estimates.

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
foreach library $::env(CHECKS_LIBRARIES) {
    read_liberty $library
}
read_db $::env(CHECKS_DATABASE)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics and netlist
# ----------------------------------------------------------------------------
estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)
write_verilog $::env(CHECKS_NETLIST)
