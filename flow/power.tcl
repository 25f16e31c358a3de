# ============================================================================
# power.tcl : supply nets and grid of one level
# ============================================================================
source [file join [file dirname [info script]] common.tcl]
load_stage taps

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid of the level
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] power_$level.tcl]

pdngen

save_stage power
