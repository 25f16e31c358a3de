// ============================================================================
// nts_lane.sv : lane partition of the sampler (revision B)
// ============================================================================

module nts_lane (
  input  logic         clk,
  input  logic         rst_n,

  // Query
  input  logic         lane_query_valid,
  input  logic [40:0]  lane_query_data,
  output logic         lane_query_free,

  // Fill
  input  logic         lane_fill_valid,
  input  logic [2:0]   lane_fill_target,
  input  logic [7:0]   lane_fill_addr,
  input  logic [127:0] lane_fill_data,

  // Result
  output logic         lane_result_valid,
  output logic [3:0]   lane_result_seq,
  output logic [63:0]  lane_result_data,

  // Scan
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Last stage of the reset tree
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // ==========================================================================
  // Fill registers and SRAM ports
  // ==========================================================================

  logic [3:0]        latent_read;
  logic [3:0][7:0]   latent_read_address;
  logic [3:0][31:0]  latent_read_data;
  logic              weight_read;
  logic [7:0]        weight_read_address;
  logic [127:0]      weight_read_data;
  logic              latent_stall;
  logic              weight_stall;
  logic [3:0]        latent_chip_enable;
  logic [3:0]        latent_write_enable;
  logic [3:0][7:0]   latent_address;
  logic [31:0]       latent_write_data;
  logic              weight_chip_enable;
  logic              weight_write_enable;
  logic [7:0]        weight_address;
  logic [127:0]      weight_write_data;

  nts_lane_fill u_fill (
    .clk                 (clk),
    .scan_en             (scan_en),
    .lane_fill_valid     (lane_fill_valid),
    .lane_fill_target    (lane_fill_target),
    .lane_fill_addr      (lane_fill_addr),
    .lane_fill_data      (lane_fill_data),
    .latent_read         (latent_read),
    .latent_read_address (latent_read_address),
    .weight_read         (weight_read),
    .weight_read_address (weight_read_address),
    .latent_stall        (latent_stall),
    .weight_stall        (weight_stall),
    .latent_chip_enable  (latent_chip_enable),
    .latent_write_enable (latent_write_enable),
    .latent_address      (latent_address),
    .latent_write_data   (latent_write_data),
    .weight_chip_enable  (weight_chip_enable),
    .weight_write_enable (weight_write_enable),
    .weight_address      (weight_address),
    .weight_write_data   (weight_write_data)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank++) begin : g_latent
      nts_sram_latent u_bank (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (latent_chip_enable[bank]),
        .write_enable (latent_write_enable[bank]),
        .address      (latent_address[bank]),
        .write_data   (latent_write_data),
        .read_data    (latent_read_data[bank])
      );
    end
  endgenerate

  nts_sram_weight u_weight (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (weight_chip_enable),
    .write_enable (weight_write_enable),
    .address      (weight_address),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic             query_valid;
  logic             query_slot;
  logic [2:0]       query_material;
  logic [3:0]       query_seq;
  logic [3:0][7:0]  query_fine_address;
  logic [3:0][7:0]  query_coarse_address;
  logic [1:0]       query_fine_parity;
  logic [1:0]       query_coarse_parity;
  logic [7:0]       query_fine_fx;
  logic [7:0]       query_fine_fy;
  logic [7:0]       query_coarse_fx;
  logic [7:0]       query_coarse_fy;
  logic             query_release;

  nts_lane_addr u_addr (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .lane_query_valid     (lane_query_valid),
    .lane_query_data      (lane_query_data),
    .query_release        (query_release),
    .query_valid          (query_valid),
    .query_slot           (query_slot),
    .query_material       (query_material),
    .query_seq            (query_seq),
    .query_fine_address   (query_fine_address),
    .query_coarse_address (query_coarse_address),
    .query_fine_parity    (query_fine_parity),
    .query_coarse_parity  (query_coarse_parity),
    .query_fine_fx        (query_fine_fx),
    .query_fine_fy        (query_fine_fy),
    .query_coarse_fx      (query_coarse_fx),
    .query_coarse_fy      (query_coarse_fy)
  );

  logic             corner_valid;
  logic             corner_slot;
  logic             corner_coarse;
  logic [7:0]       corner_fx;
  logic [7:0]       corner_fy;
  logic [7:0][3:0]  corner_base;
  logic [7:0][4:0]  corner_step_x;
  logic [7:0][4:0]  corner_step_y;
  logic [7:0][5:0]  corner_step_xy;
  logic             constant_slot;
  logic             parameter_write;
  logic [63:0]      parameter_data;
  logic [2:0]       parameter_material;
  logic [3:0]       parameter_seq;
  logic [1:0]       bias_write;
  logic [127:0]     bias_data;

  nts_lane_gather u_gather (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .query_valid          (query_valid),
    .query_slot           (query_slot),
    .query_material       (query_material),
    .query_seq            (query_seq),
    .query_fine_address   (query_fine_address),
    .query_coarse_address (query_coarse_address),
    .query_fine_parity    (query_fine_parity),
    .query_coarse_parity  (query_coarse_parity),
    .query_fine_fx        (query_fine_fx),
    .query_fine_fy        (query_fine_fy),
    .query_coarse_fx      (query_coarse_fx),
    .query_coarse_fy      (query_coarse_fy),
    .query_release        (query_release),
    .latent_stall         (latent_stall),
    .latent_read          (latent_read),
    .latent_read_address  (latent_read_address),
    .latent_read_data     (latent_read_data),
    .corner_valid         (corner_valid),
    .corner_slot          (corner_slot),
    .corner_coarse        (corner_coarse),
    .corner_fx            (corner_fx),
    .corner_fy            (corner_fy),
    .corner_base          (corner_base),
    .corner_step_x        (corner_step_x),
    .corner_step_y        (corner_step_y),
    .corner_step_xy       (corner_step_xy),
    .constant_slot        (constant_slot),
    .parameter_write      (parameter_write),
    .parameter_data       (parameter_data),
    .parameter_material   (parameter_material),
    .parameter_seq        (parameter_seq),
    .bias_write           (bias_write),
    .bias_data            (bias_data)
  );

  logic             feature_valid;
  logic             feature_slot;
  logic             feature_coarse;
  logic [7:0][7:0]  feature_data;

  nts_lane_interp u_interp (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .corner_valid   (corner_valid),
    .corner_slot    (corner_slot),
    .corner_coarse  (corner_coarse),
    .corner_fx      (corner_fx),
    .corner_fy      (corner_fy),
    .corner_base    (corner_base),
    .corner_step_x  (corner_step_x),
    .corner_step_y  (corner_step_y),
    .corner_step_xy (corner_step_xy),
    .feature_valid  (feature_valid),
    .feature_slot   (feature_slot),
    .feature_coarse (feature_coarse),
    .feature_data   (feature_data)
  );

  // ==========================================================================
  // MLP and FP16 conversion
  // ==========================================================================

  logic                 sum_valid;
  logic                 sum_slot;
  logic [3:0][23:0]     sum_data;
  logic [3:0][23:0]     sum_bias;
  logic [1:0][7:0]      slot_out_exponent;
  logic [1:0][3:0]      slot_seq;

  nts_lane_mlp u_mlp (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .feature_valid       (feature_valid),
    .feature_slot        (feature_slot),
    .feature_coarse      (feature_coarse),
    .feature_data        (feature_data),
    .constant_slot       (constant_slot),
    .parameter_write     (parameter_write),
    .parameter_data      (parameter_data),
    .parameter_material  (parameter_material),
    .parameter_seq       (parameter_seq),
    .bias_write          (bias_write),
    .bias_data           (bias_data),
    .weight_stall        (weight_stall),
    .weight_read         (weight_read),
    .weight_read_address (weight_read_address),
    .weight_read_data    (weight_read_data),
    .sum_valid           (sum_valid),
    .sum_slot            (sum_slot),
    .sum_data            (sum_data),
    .sum_bias            (sum_bias),
    .slot_out_exponent   (slot_out_exponent),
    .slot_seq            (slot_seq)
  );

  logic result_valid;

  nts_lane_requant u_requant (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .sum_valid         (sum_valid),
    .sum_slot          (sum_slot),
    .sum_data          (sum_data),
    .sum_bias          (sum_bias),
    .slot_out_exponent (slot_out_exponent),
    .slot_seq          (slot_seq),
    .lane_result_valid (result_valid),
    .lane_result_seq   (lane_result_seq),
    .lane_result_data  (lane_result_data)
  );

  // A query holds its slot until its result leaves
  assign lane_result_valid = result_valid;
  assign lane_query_free   = result_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Armed by the first reset, because a random start state need not meet the
  // invariants before the reset has reached the lane
  logic assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assertions_armed <= 1'b1;
    end
  end

  // Readers wait for a fill, so no SRAM sees a read and a write together
  assert property (@(posedge clk) disable iff (!assertions_armed || reset_n !== 1'b1) !(latent_stall && (|latent_read)));
  assert property (@(posedge clk) disable iff (!assertions_armed || reset_n !== 1'b1) !(weight_stall && weight_read));

endmodule
