# ============================================================================
# nts_b_shift.sdc : scan shift constraints of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 100 MHz with rising edges aligned.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports s_axi_aclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Hold scan_en high because every scan mux selects SI during shift.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports and variation
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] nts_b_common.sdc]

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------
# The tester drives and samples every port 4 ns from the shift edge.
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]
set tester_share   4000

# Ports on the core clock
set core_inputs [get_ports {query_valid query_data[*] fill_tvalid fill_tdata[*]
                            fill_tuser[*] result_ready rst_n scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                            scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_outputs [get_ports {query_credit fill_tready result_valid result_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                             scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_clock -max $tester_share $core_inputs
set_input_delay  {*}$core_clock -min 0             $core_inputs
set_output_delay {*}$core_clock -max $tester_share $core_outputs
set_output_delay {*}$core_clock -min 0             $core_outputs

# Ports on the register clock
set register_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*]
                                s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                                s_axi_bready s_axi_arvalid s_axi_araddr[*]
                                s_axi_rready scan_in[20]}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid
                                 s_axi_bresp[*] s_axi_arready s_axi_rvalid
                                 s_axi_rdata[*] s_axi_rresp[*] scan_out[20]}]
set_input_delay  {*}$register_clock -max $tester_share $register_inputs
set_input_delay  {*}$register_clock -min 0             $register_inputs
set_output_delay {*}$register_clock -max $tester_share $register_outputs
set_output_delay {*}$register_clock -min 0             $register_outputs
