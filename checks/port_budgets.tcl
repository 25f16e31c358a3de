# ============================================================================
# port_budgets.tcl : port delays of the block's functional constraints
# ============================================================================

set output $::env(CHECKS_OUTPUT)
set_thread_count $::env(CHECKS_THREADS)

# ----------------------------------------------------------------------------
# Block netlist, lanes as cells
# ----------------------------------------------------------------------------
foreach library $::env(CHECKS_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(CHECKS_NETLIST)
link_design nts

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------
# The clock tree is not built here, so the budgets count from the clock edge
# and carry no reference pin.
read_sdc $::env(CHECKS_SDC)
report_units > $output/units.txt

set groups {fill_* result_*}
if {[info exists ::env(CHECKS_PORT_GROUPS)] && $::env(CHECKS_PORT_GROUPS) ne ""} {
    set groups $::env(CHECKS_PORT_GROUPS)
}
set ports [open $output/ports.tsv w]
puts $ports "port\tdirection"
foreach port [get_ports $groups] {
    puts $ports "[get_full_name $port]\t[get_property $port direction]"
}
close $ports

write_sdc -no_timestamp -digits 3 $::env(CHECKS_WRITTEN_SDC)
