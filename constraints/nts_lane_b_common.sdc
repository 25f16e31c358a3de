# ============================================================================
# nts_lane_b_common.sdc : lane constraints shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# Every partition port gives 600 ps of the cycle to the top level.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set top_share  600

# Query interface
set query_inputs [get_ports {lane_query_valid lane_query_data[*]}]
set_input_delay  {*}$core_clock -max $top_share $query_inputs
set_input_delay  {*}$core_clock -min 0          $query_inputs
set_output_delay {*}$core_clock -max $top_share [get_ports lane_query_free]
set_output_delay {*}$core_clock -min 0          [get_ports lane_query_free]

# Fill interface
set fill_inputs [get_ports {lane_fill_valid lane_fill_target[*] lane_fill_addr[*] lane_fill_data[*]}]
set_input_delay  {*}$core_clock -max $top_share $fill_inputs
set_input_delay  {*}$core_clock -min 0          $fill_inputs

# Result interface
set result_outputs [get_ports {lane_result_valid lane_result_seq[*] lane_result_data[*]}]
set_output_delay {*}$core_clock -max $top_share $result_outputs
set_output_delay {*}$core_clock -min 0          $result_outputs

# Reset from the per-lane register of the top level
set_input_delay  {*}$core_clock -max $top_share [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0          [get_ports rst_n]

# Scan chain ends and enable
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_clock -max $top_share $scan_inputs
set_input_delay  {*}$core_clock -min 0          $scan_inputs
set_output_delay {*}$core_clock -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0          [get_ports {scan_out[*]}]
