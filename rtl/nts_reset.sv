// ============================================================================
// nts_reset.sv : registered reset tree of the core domain
// ============================================================================

module nts_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       port_reset_n,
  output logic       core_reset_n,
  output logic [7:0] lane_reset_n,
  output logic       core_ready
);

  // Stage 1, for the port-facing flops
  always_ff @(posedge clk) begin
    port_reset_n <= rst_n;
  end

  // Stage 2, for the rest of the top
  always_ff @(posedge clk) begin
    core_reset_n <= port_reset_n;
  end

  // Stage 2, one register per lane, which adds its own stage 3
  always_ff @(posedge clk) begin
    lane_reset_n <= {8{port_reset_n}};
  end

  // High from the cycle in which every lane has left reset
  // Falls at the first edge that samples rst_n low, so that no register access
  // is let into a core domain that is entering reset.
  always_ff @(posedge clk) begin
    core_ready <= rst_n && port_reset_n && core_reset_n;
  end

endmodule
