# ============================================================================
# nts_b_func.sdc : functional mode constraints of the block
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axi_clk is clk divided by 2 outside the block with rising edges aligned,
# so both are created at their ports and timed together.
create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports s_axi_aclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Hold scan_en low because the scan muxes select D in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports and variation
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] nts_b_common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# Query interface, west edge
set query_inputs [get_ports {query_valid query_data[*]}]
set_input_delay  {*}$core_clock -max 650 $query_inputs
set_input_delay  {*}$core_clock -min 0   $query_inputs
set_output_delay {*}$core_clock -max 650 [get_ports query_credit]
set_output_delay {*}$core_clock -min 0   [get_ports query_credit]

# AXI4-Lite interface, west edge
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*]
                           s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                           s_axi_bready s_axi_arvalid s_axi_araddr[*]
                           s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid
                            s_axi_bresp[*] s_axi_arready s_axi_rvalid
                            s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$register_clock -max 900 $axi_inputs
set_input_delay  {*}$register_clock -min 0   $axi_inputs
set_output_delay {*}$register_clock -max 900 $axi_outputs
set_output_delay {*}$register_clock -min 0   $axi_outputs

# Fill interface, north edge. The fill and result ports take the ECO's 500 ps
# from the start, which is tighter than the base 400 ps, so that the ECO does
# not change their timing.
set fill_inputs [get_ports {fill_tvalid fill_tdata[*] fill_tuser[*]}]
set_input_delay  {*}$core_clock -max 500 $fill_inputs
set_input_delay  {*}$core_clock -min 0   $fill_inputs
set_output_delay {*}$core_clock -max 500 [get_ports fill_tready]
set_output_delay {*}$core_clock -min 0   [get_ports fill_tready]

# Result interface, south edge in the base and east edge in the ECO revision
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$core_clock -max 500 [get_ports result_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports result_ready]
set_output_delay {*}$core_clock -max 500 $result_outputs
set_output_delay {*}$core_clock -min 0   $result_outputs

# Core reset, registered next to its pin
set_input_delay  {*}$core_clock -max 500 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_n]

# Scan chain ends and enable. The chains carry no data in the functional
# mode, so their ends get most of the cycle and stay constrained.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                 scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                                 scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                                  scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_clock     -max 100 $core_scan_inputs
set_input_delay  {*}$core_clock     -min 0   $core_scan_inputs
set_output_delay {*}$core_clock     -max 100 $core_scan_outputs
set_output_delay {*}$core_clock     -min 0   $core_scan_outputs
set_input_delay  {*}$register_clock -max 100 [get_ports {scan_in[20]}]
set_input_delay  {*}$register_clock -min 0   [get_ports {scan_in[20]}]
set_output_delay {*}$register_clock -max 100 [get_ports {scan_out[20]}]
set_output_delay {*}$register_clock -min 0   [get_ports {scan_out[20]}]
