// ============================================================================
// nts_lane_interp.sv : bilinear interpolation of eight latent channels
// ============================================================================

module nts_lane_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Corners from the gather
  input  logic             corner_valid,
  input  logic             corner_slot,
  input  logic             corner_coarse,
  input  logic [7:0]       corner_fx,
  input  logic [7:0]       corner_fy,
  input  logic [7:0][3:0]  corner_base,
  input  logic [7:0][4:0]  corner_step_x,
  input  logic [7:0][4:0]  corner_step_y,
  input  logic [7:0][5:0]  corner_step_xy,

  // Features of one level, registered in the MLP's slot
  output logic             feature_valid,
  output logic             feature_slot,
  output logic             feature_coarse,
  output logic [7:0][7:0]  feature_data
);

  // ==========================================================================
  // Stage 1: interpolation along x
  // ==========================================================================

  // A0 = 256 L00 + fx (L10 - L00) and A1 - A0 = 256 (L01 - L00) +
  // fx (L11 - L10 - L01 + L00). Both fit their width, so the sums are taken
  // modulo 2^12 and 2^13 and are exact.
  logic [7:0][11:0] row0_next;
  logic [7:0][12:0] rise_next;
  logic [7:0][11:0] row0;
  logic [7:0][12:0] rise;
  logic [7:0]       stage1_fy;
  logic             stage1_slot;
  logic             stage1_coarse;
  logic             stage1_clock;

  genvar channel;
  generate
    for (channel = 0; channel < 8; channel++) begin : g_row
      logic signed [11:0] product_x;
      logic signed [12:0] product_xy;

      assign product_x  = 12'($signed({1'b0, corner_fx}) * $signed(corner_step_x[channel]));
      assign product_xy = 13'($signed({1'b0, corner_fx}) * $signed(corner_step_xy[channel]));

      assign row0_next[channel] = {corner_base[channel], 8'b0} + product_x;
      assign rise_next[channel] = {corner_step_y[channel], 8'b0} + product_xy;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_valid <= 1'b0;
    end else begin
      feature_valid <= corner_valid;
    end
  end

  nts_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (corner_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    row0          <= row0_next;
    rise          <= rise_next;
    stage1_fy     <= corner_fy;
    stage1_slot   <= corner_slot;
    stage1_coarse <= corner_coarse;
  end

  // ==========================================================================
  // Stage 2: interpolation along y and rounding
  // ==========================================================================

  // S = 256 A0 + fy (A1 - A0) fits in 20 bits, and f = (S + 2048) >> 12
  generate
    for (channel = 0; channel < 8; channel++) begin : g_column
      logic signed [19:0] product;
      logic        [19:0] total;

      assign product = 20'($signed({1'b0, stage1_fy}) * $signed(rise[channel]));
      assign total   = {row0[channel], 8'b0} + product + 20'd2048;

      assign feature_data[channel] = total[19:12];
    end
  endgenerate

  assign feature_slot   = stage1_slot;
  assign feature_coarse = stage1_coarse;

endmodule
