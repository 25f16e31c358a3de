// ============================================================================
// nts_lane_requant.sv : output bias and FP16 conversion
// ============================================================================

module nts_lane_requant (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Reduced layer-2 sums and output biases
  input  logic                 sum_valid,
  input  logic                 sum_slot,
  input  logic [3:0][23:0]     sum_data,
  input  logic [3:0][23:0]     sum_bias,

  // Output constants of both slots
  input  logic [1:0][7:0]      slot_out_exponent,
  input  logic [1:0][3:0]      slot_seq,

  // Lane result port
  output logic                 lane_result_valid,
  output logic [3:0]           lane_result_seq,
  output logic [63:0]          lane_result_data
);

  // ==========================================================================
  // Stage 1: output bias
  // ==========================================================================

  logic                total_valid;
  logic                total_clock;
  logic                total_slot;
  logic [3:0][23:0]    total;
  logic [3:0][23:0]    total_next;

  genvar channel;
  generate
    for (channel = 0; channel < 4; channel++) begin : g_bias
      assign total_next[channel] = sum_data[channel] + sum_bias[channel];
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= sum_valid;
    end
  end

  nts_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total      <= total_next;
    total_slot <= sum_slot;
  end

  // ==========================================================================
  // Stage 2: magnitude, leading one, exponent and shift
  // ==========================================================================

  // The unit in the last place is 2^max(p + E - 10, -24), where p is the
  // leading one of |y|. The code is ((ulp + 24) << 10) plus the rounded
  // quotient, which stage 3 takes as {|y|, 10'b0} >> (ulp - E + 10).
  logic                normal_valid;
  logic                normal_clock;
  logic                normal_slot;
  logic [3:0]          normal_sign;
  logic [3:0]          normal_zero;
  logic [3:0][23:0]    normal_magnitude;
  logic [3:0][5:0]     normal_shift;
  logic [3:0][4:0]     normal_exponent;
  logic [3:0][23:0]    magnitude;
  logic [3:0][5:0]     shift;
  logic [3:0][4:0]     exponent;
  logic [3:0]          sign;
  logic [3:0]          zero;
  logic signed [7:0]   total_exponent;

  assign total_exponent = slot_out_exponent[total_slot];

  generate
    for (channel = 0; channel < 4; channel++) begin : g_normal
      logic [4:0][23:0]   smear;
      logic [23:0]        leading;
      logic [4:0]         lead;
      logic signed [9:0]  biased;
      logic signed [9:0]  subnormal_shift;

      assign sign[channel]      = total[channel][23];
      assign zero[channel]      = (total[channel] == '0);
      assign magnitude[channel] = sign[channel] ? -total[channel] : total[channel];

      // Leading one as a one-hot word, then its position
      assign smear[0] = magnitude[channel] | (magnitude[channel] >> 1);
      assign smear[1] = smear[0] | (smear[0] >> 2);
      assign smear[2] = smear[1] | (smear[1] >> 4);
      assign smear[3] = smear[2] | (smear[2] >> 8);
      assign smear[4] = smear[3] | (smear[3] >> 16);
      assign leading  = smear[4] & ~(smear[4] >> 1);
      assign lead     = {|(leading & 24'hFF0000),
                         |(leading & 24'h00FF00),
                         |(leading & 24'hF0F0F0),
                         |(leading & 24'hCCCCCC),
                         |(leading & 24'hAAAAAA)};

      assign biased          = 10'(lead) + 10'(total_exponent) + 10'sd14;
      assign subnormal_shift = -10'sd14 - 10'(total_exponent);

      // Below the normal range the shift keeps the subnormal step, and a
      // shift of 35 already leaves nothing to round
      always_comb begin
        if (!biased[9]) begin
          shift[channel]    = 6'(lead);
          exponent[channel] = (biased > 10'sd31) ? 5'd31 : biased[4:0];
        end else begin
          shift[channel]    = (subnormal_shift > 10'sd35) ? 6'd35 : subnormal_shift[5:0];
          exponent[channel] = 5'd0;
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= total_valid;
    end
  end

  nts_clock_gate u_normal_gate (
    .clk       (clk),
    .enable    (total_valid),
    .scan_en   (scan_en),
    .gated_clk (normal_clock)
  );

  always_ff @(posedge normal_clock) begin
    normal_slot      <= total_slot;
    normal_magnitude <= magnitude;
    normal_shift     <= shift;
    normal_exponent  <= exponent;
    normal_sign      <= sign;
    normal_zero      <= zero;
  end

  // ==========================================================================
  // Stage 3: rounding to nearest even and result register
  // ==========================================================================

  logic [63:0] result_next;
  logic        result_clock;

  generate
    for (channel = 0; channel < 4; channel++) begin : g_round
      logic [34:0] scaled;
      logic [34:0] shifted;
      logic [34:0] below;
      logic        guard;
      logic        sticky;
      logic [11:0] quotient;
      logic [15:0] code;

      assign scaled   = {normal_magnitude[channel], 10'b0, 1'b0};
      assign shifted  = scaled >> normal_shift[channel];
      assign below    = scaled & ~({35{1'b1}} << normal_shift[channel]);
      assign guard    = shifted[0];
      assign sticky   = |below;
      assign quotient = shifted[12:1] + 12'(guard && (sticky || shifted[1]));
      assign code     = {1'b0, normal_exponent[channel], 10'b0} + 16'(quotient);

      always_comb begin
        if (normal_zero[channel]) begin
          result_next[16 * channel +: 16] = 16'h0000;
        end else if (code >= 16'h7C00) begin
          result_next[16 * channel +: 16] = {normal_sign[channel], 15'h7C00};
        end else begin
          result_next[16 * channel +: 16] = {normal_sign[channel], code[14:0]};
        end
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_result_valid <= 1'b0;
    end else begin
      lane_result_valid <= normal_valid;
    end
  end

  nts_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (normal_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    lane_result_seq  <= slot_seq[normal_slot];
    lane_result_data <= result_next;
  end

endmodule
