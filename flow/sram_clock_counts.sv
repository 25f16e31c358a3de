// ============================================================================
// sram_clock_counts.sv : clock edges of each gated SRAM
// ============================================================================

module sram_clock_counts (
  input logic clk,
  input logic ram_clk,
  input logic chip_enable
);

  longint unsigned clock_edges;
  longint unsigned ram_edges;
  longint unsigned unknown_edges;
  longint unsigned enabled_cycles;
  logic            ram_clk_before;

  initial begin
    clock_edges    = 0;
    ram_edges      = 0;
    unknown_edges  = 0;
    enabled_cycles = 0;
    ram_clk_before = 1'bx;
  end

  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
    if (chip_enable === 1'b1)
      enabled_cycles <= enabled_cycles + 1;
  end

  // Only a step from 0 to 1 counts as the macro's clock edge. Steps through
  // an unknown value, as before the gate's latch is first written, are
  // counted apart.
  always @(ram_clk) begin
    if (ram_clk_before === 1'b0 && ram_clk === 1'b1)
      ram_edges = ram_edges + 1;
    else if (ram_clk === 1'b1 || ram_clk === 1'bx)
      unknown_edges = unknown_edges + 1;
    ram_clk_before = ram_clk;
  end

  final
    $display("SRAM_CLOCK %m %0d %0d %0d %0d",
             clock_edges, ram_edges, unknown_edges, enabled_cycles);

endmodule

bind nts_sram_latent sram_clock_counts u_clock_counts (
  .clk         (clk),
  .ram_clk     (ram_clk),
  .chip_enable (chip_enable)
);

bind nts_sram_weight sram_clock_counts u_clock_counts (
  .clk         (clk),
  .ram_clk     (ram_clk),
  .chip_enable (chip_enable)
);
