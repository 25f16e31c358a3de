// ============================================================================
// nts_lane_addr.sv : query input register and latent address generator
// ============================================================================

module nts_lane_addr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lane query port
  input  logic             lane_query_valid,
  input  logic [40:0]      lane_query_data,

  // Query held for the gather
  input  logic             query_release,
  output logic             query_valid,
  output logic             query_slot,
  output logic [2:0]       query_material,
  output logic [3:0]       query_seq,
  output logic [3:0][7:0]  query_fine_address,
  output logic [3:0][7:0]  query_coarse_address,
  output logic [1:0]       query_fine_parity,
  output logic [1:0]       query_coarse_parity,
  output logic [7:0]       query_fine_fx,
  output logic [7:0]       query_fine_fy,
  output logic [7:0]       query_coarse_fx,
  output logic [7:0]       query_coarse_fy
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        input_valid;
  logic [40:0] input_data;
  logic        input_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_query_valid;
    end
  end

  nts_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (lane_query_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= lane_query_data;
  end

  // ==========================================================================
  // Stage 1: grid coordinates and fractions
  // ==========================================================================

  logic [15:0] input_u;
  logic [15:0] input_v;
  logic [19:0] fine_x;
  logic [19:0] fine_y;
  logic [18:0] coarse_x;
  logic [18:0] coarse_y;

  assign input_u = input_data[15:0];
  assign input_v = input_data[31:16];

  // Scale by 15 and by 7
  assign fine_x   = {input_u, 4'b0} - 20'(input_u);
  assign fine_y   = {input_v, 4'b0} - 20'(input_v);
  assign coarse_x = {input_u, 3'b0} - 19'(input_u);
  assign coarse_y = {input_v, 3'b0} - 19'(input_v);

  logic       stage1_valid;
  logic       stage1_slot;
  logic [2:0] stage1_material;
  logic [1:0] stage1_tile;
  logic [3:0] stage1_seq;
  logic [3:0] stage1_fine_x0;
  logic [3:0] stage1_fine_y0;
  logic [2:0] stage1_coarse_x0;
  logic [2:0] stage1_coarse_y0;
  logic [7:0] stage1_fine_fx;
  logic [7:0] stage1_fine_fy;
  logic [7:0] stage1_coarse_fx;
  logic [7:0] stage1_coarse_fy;
  logic       stage1_clock;
  logic       stage1_advance;
  logic       next_slot;

  // Queries alternate between the two slots of the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 1'b0;
    end else if (input_valid) begin
      next_slot <= !next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (input_valid) begin
      stage1_valid <= 1'b1;
    end else if (stage1_advance) begin
      stage1_valid <= 1'b0;
    end
  end

  nts_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_slot      <= next_slot;
    stage1_material  <= input_data[34:32];
    stage1_tile      <= input_data[36:35];
    stage1_seq       <= input_data[40:37];
    stage1_fine_x0   <= fine_x[19:16];
    stage1_fine_y0   <= fine_y[19:16];
    stage1_coarse_x0 <= coarse_x[18:16];
    stage1_coarse_y0 <= coarse_y[18:16];
    stage1_fine_fx   <= fine_x[15:8];
    stage1_fine_fy   <= fine_y[15:8];
    stage1_coarse_fx <= coarse_x[15:8];
    stage1_coarse_fy <= coarse_y[15:8];
  end

  // ==========================================================================
  // Stage 2: one word address per bank and level
  // ==========================================================================

  // Even banks hold the corner at x0 + 1 when x0 is odd
  logic [2:0] fine_x_half [2];
  logic [2:0] fine_y_half [2];
  logic [1:0] coarse_x_half [2];
  logic [1:0] coarse_y_half [2];
  logic [7:0] tile_base;

  assign fine_x_half[0]   = stage1_fine_x0[3:1] + 3'(stage1_fine_x0[0]);
  assign fine_x_half[1]   = stage1_fine_x0[3:1];
  assign fine_y_half[0]   = stage1_fine_y0[3:1] + 3'(stage1_fine_y0[0]);
  assign fine_y_half[1]   = stage1_fine_y0[3:1];
  assign coarse_x_half[0] = stage1_coarse_x0[2:1] + 2'(stage1_coarse_x0[0]);
  assign coarse_x_half[1] = stage1_coarse_x0[2:1];
  assign coarse_y_half[0] = stage1_coarse_y0[2:1] + 2'(stage1_coarse_y0[0]);
  assign coarse_y_half[1] = stage1_coarse_y0[2:1];

  // Tile t starts at word 80 t
  assign tile_base = {stage1_tile, 6'b0} + {2'b0, stage1_tile, 4'b0};

  logic [3:0][7:0] fine_address;
  logic [3:0][7:0] coarse_address;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank++) begin : g_bank
      assign fine_address[bank]   = tile_base + {2'b00, fine_y_half[bank / 2], fine_x_half[bank % 2]};
      assign coarse_address[bank] = tile_base + {4'b0100, coarse_y_half[bank / 2], coarse_x_half[bank % 2]};
    end
  endgenerate

  logic stage2_clock;

  assign stage1_advance = stage1_valid && (!query_valid || query_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_valid <= 1'b0;
    end else if (stage1_advance) begin
      query_valid <= 1'b1;
    end else if (query_release) begin
      query_valid <= 1'b0;
    end
  end

  nts_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_advance),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    query_slot           <= stage1_slot;
    query_material       <= stage1_material;
    query_seq            <= stage1_seq;
    query_fine_address   <= fine_address;
    query_coarse_address <= coarse_address;
    query_fine_parity    <= {stage1_fine_y0[0], stage1_fine_x0[0]};
    query_coarse_parity  <= {stage1_coarse_y0[0], stage1_coarse_x0[0]};
    query_fine_fx        <= stage1_fine_fx;
    query_fine_fy        <= stage1_fine_fy;
    query_coarse_fx      <= stage1_coarse_fx;
    query_coarse_fy      <= stage1_coarse_fy;
  end

  // Armed by the first reset, because a random start state need not meet the
  // invariants before the reset has reached the lane
  logic assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end
  end

  // A lane holds two queries, so stage 1 is free whenever a query arrives
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) input_valid |-> (!stage1_valid || stage1_advance));

  // The top sends valid queries only
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) input_valid |-> ((input_data[34:32] <= 3'd5) && (input_data[36:35] <= 2'd2)));

endmodule
