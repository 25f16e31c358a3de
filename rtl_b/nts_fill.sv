// ============================================================================
// nts_fill.sv : fill port and distribution to the lanes (revision B)
// ============================================================================

module nts_fill (
  input  logic         clk,
  input  logic         port_reset_n,
  input  logic         core_ready,
  input  logic         scan_en,

  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic [18:0]  fill_tuser,

  output logic [7:0]   lane_fill_valid,
  output logic [2:0]   lane_fill_target,
  output logic [7:0]   lane_fill_addr,
  output logic [127:0] lane_fill_data,

  output logic         fill_accepted,
  output logic         fill_target_error
);

  // Ready
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      fill_tready <= 1'b0;
    end else begin
      fill_tready <= core_ready;
    end
  end

  // Port registers
  // The valid flops have no reset, so that a beat accepted in the first cycle
  // of a core reset still reaches the SRAMs.
  logic         beat_valid;
  logic [18:0]  beat_user;
  logic [127:0] beat_data;
  logic         port_clk;

  always_ff @(posedge clk) begin
    beat_valid <= fill_tvalid && fill_tready;
  end

  nts_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (fill_tvalid && fill_tready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_user <= fill_tuser;
    beat_data <= fill_tdata;
  end

  // Target check
  // A beat that selects no lane is flagged as a target error too.
  logic target_valid;
  logic lane_mask_zero;

  assign target_valid      = (beat_user[10:8] <= 3'd4);
  assign lane_mask_zero    = (beat_user[18:11] == 8'd0);
  assign fill_accepted     = beat_valid;
  assign fill_target_error = beat_valid && (!target_valid || lane_mask_zero);

  // Distribution register
  logic lane_clk;

  always_ff @(posedge clk) begin
    lane_fill_valid <= (beat_valid && target_valid) ? beat_user[18:11] : 8'd0;
  end

  nts_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_fill_target <= beat_user[10:8];
    lane_fill_addr   <= beat_user[7:0];
    lane_fill_data   <= beat_data;
  end

endmodule
