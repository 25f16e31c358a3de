// ============================================================================
// nts_sram_latent.sv : wrapper of one 256x32 latent bank (revision B)
// ============================================================================
// The macro's clock is gated by its accesses: the gate opens in every cycle
// in which the bank is read or written, so its enable is the chip enable
// itself, and the macro sees a clock edge only with ce_in at 1. The model
// and the macro hold their read data in every cycle without a read, so a
// gated cycle and a cycle without ce_in look the same behind the bank. In
// shift the test enable holds the gate open.

module nts_sram_latent (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic ram_clk;

  nts_clock_gate u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
