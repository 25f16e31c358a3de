// ============================================================================
// nts_sram_weight.sv : wrapper of the 256x128 weight SRAM (revision B)
// ============================================================================
// The macro's clock is gated by its accesses: the gate opens in every cycle
// in which the sequencer reads the SRAM or the fill writes it, so its enable
// is the chip enable itself. In shift the test enable holds the gate open.

module nts_sram_weight (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;

  nts_clock_gate u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
