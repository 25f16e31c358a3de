# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================
# tools.mk runs it from the repository root with the SYNTH_* variables set.

set top      $::env(SYNTH_TOP)
set reports  $::env(SYNTH_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
file mkdir $reports

set_thread_count $::env(THREADS)

# A level's settings may name its cell sets in a [cells] table; without one
# the released defaults below hold.
if {[info exists ::env(SYNTH_SETTINGS)] && $::env(SYNTH_SETTINGS) ne ""} {
    source $::env(SYNTH_SETTINGS)
}
proc cell_setting {key default} {
    if {[info exists ::settings(cells.$key)]} {
        return $::settings(cells.$key)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first because the first library sets the time unit (ps). By
# default SLVT is left out, which keeps its share of cells far below the 25%
# limit.
foreach vt [cell_setting synth_vts {RVT LVT}] {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach extra $::env(SYNTH_EXTRA_LIBS) {
    read_liberty $extra
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [cell_setting lefs {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef}] {
    read_lef $platform/lef/$lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops map to DFFHQNx1 to DFFHQNx3 only, since the flow swaps each for the
# SDFH scan flop of the same size, which also has a QN output alone.
set_dont_use [cell_setting synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Keep every register of the RTL under its own name and polarity, so that the
# netlist pairs one to one with the RTL in the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL places stay, also those that never close.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $reports/stages {*}[cell_setting synth_options {}]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                    > $reports/results.txt
report_estimate -path_count 4     > $reports/estimate.txt
report_cell_usage                 > $reports/cells.txt
report_checks -path_count 20      > $reports/paths.txt
report_self_check                 > $reports/self_check.txt
write_register_record $reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
