// ============================================================================
// sram_gate_ungated.v : lane excerpt, bank clocked from an ungated tap
// ============================================================================
// Latent bank 0 of a routed lane, cut down to its enables. The gate is in
// place with the whole enable, but the macro's clock buffer hangs on the
// ungated leaf net, so the gate drives nothing.
module nts_lane (clk,
    scan_en,
    read_request,
    write_request,
    address,
    write_data,
    read_data);
 input clk;
 input scan_en;
 input read_request;
 input write_request;
 input [7:0] address;
 input [31:0] write_data;
 output [31:0] read_data;

 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire clknet_macro_0;
 wire ram_clk;
 wire read_n;
 wire write_n;
 wire write_enable;
 wire chip_enable;
 wire scan_en_buffered;

 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 BUFx2_ASAP7_75t_R scan_en_input0 (.A(scan_en),
    .Y(scan_en_buffered));
 DFFHQNx1_ASAP7_75t_R \u_gather.bank_read[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(read_request),
    .QN(read_n));
 DFFHQNx1_ASAP7_75t_R \u_fill.latent_write[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(write_request),
    .QN(write_n));
 NAND2x1_ASAP7_75t_R _101_ (.A(read_n),
    .B(write_n),
    .Y(chip_enable));
 INVx1_ASAP7_75t_R _102_ (.A(write_n),
    .Y(write_enable));
 ICGx1_ASAP7_75t_R \g_latent[0].u_bank.u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(chip_enable),
    .SE(scan_en_buffered),
    .GCLK(ram_clk));
 BUFx12f_ASAP7_75t_R clkbuf_macro_0 (.A(clknet_leaf_0_clk),
    .Y(clknet_macro_0));
 fakeram7_256x32 \g_latent[0].u_bank.u_ram  (.rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .ce_in(chip_enable),
    .clk(clknet_macro_0));
endmodule
