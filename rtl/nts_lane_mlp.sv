// ============================================================================
// nts_lane_mlp.sv : feature slots, weight sequencer and MAC array
// ============================================================================

module nts_lane_mlp
  import nts_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Features from the interpolator
  input  logic                  feature_valid,
  input  logic                  feature_slot,
  input  logic                  feature_coarse,
  input  logic [7:0][7:0]       feature_data,

  // Constant rows from the gather
  input  logic                  constant_slot,
  input  logic                  parameter_write,
  input  logic [63:0]           parameter_data,
  input  logic [2:0]            parameter_material,
  input  logic [3:0]            parameter_seq,
  input  logic [1:0]            bias_write,
  input  logic [127:0]          bias_data,

  // Weight SRAM
  input  logic                  weight_stall,
  output logic                  weight_read,
  output logic [7:0]            weight_read_address,
  input  logic [127:0]          weight_read_data,

  // Reduced layer-2 sums and output biases
  output logic                  sum_valid,
  output logic                  sum_slot,
  output logic [3:0][23:0]      sum_data,
  output logic [3:0][23:0]      sum_bias,

  // Output constants of both slots
  output logic [1:0][7:0]       slot_out_exponent,
  output logic [1:0][3:0]       slot_seq
);

  localparam int COLUMNS         = MAC_COLUMNS;
  localparam int GROUPS          = COLUMNS / 4;
  localparam int PASSES          = 32 / COLUMNS;
  localparam int PASS_BITS       = $clog2(PASSES);
  localparam int LAST            = MAC_CYCLES - 1;
  localparam int LAYER2_START    = 512 / COLUMNS;
  localparam int BIAS_HIGH_START = 256 / COLUMNS;

  // Row valid bits of a slot
  localparam int ROW_FINE      = 0;
  localparam int ROW_PARAMETER = 1;
  localparam int ROW_BIAS_LOW  = 2;
  localparam int ROW_COARSE    = 3;
  localparam int ROW_BIAS_HIGH = 4;

  // Armed by the first reset, because a random start state need not meet the
  // invariants before the reset has reached the lane
  logic assertions_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assertions_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Query slots
  // ==========================================================================

  logic [1:0][15:0][7:0] slot_features;
  logic [1:0][3:0][7:0]  slot_out_bias;
  logic [1:0][3:0]       slot_bias_shift;
  logic [1:0][31:0][7:0] slot_bias;
  logic [1:0][3:0]       slot_hidden_shift;
  logic [1:0][2:0]       slot_material;
  logic [1:0][4:0]       slot_rows;

  logic       issue;
  logic       issue_slot;
  logic       issue_last;

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot++) begin : g_slot
      logic [4:0] row_write;
      logic [4:0] row_valid;
      logic [4:0] row_clock;

      assign row_write[ROW_FINE]      = feature_valid && (feature_slot == 1'(slot)) && !feature_coarse;
      assign row_write[ROW_COARSE]    = feature_valid && (feature_slot == 1'(slot)) && feature_coarse;
      assign row_write[ROW_PARAMETER] = parameter_write && (constant_slot == 1'(slot));
      assign row_write[ROW_BIAS_LOW]  = bias_write[0] && (constant_slot == 1'(slot));
      assign row_write[ROW_BIAS_HIGH] = bias_write[1] && (constant_slot == 1'(slot));

      // Rows are cleared at the last issue of the query, so the next query of
      // the slot never finds a row of the previous one
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          row_valid <= '0;
        end else if (issue && issue_last && (issue_slot == 1'(slot))) begin
          row_valid <= '0;
        end else begin
          row_valid <= row_valid | row_write;
        end
      end

      genvar row;
      for (row = 0; row < 5; row++) begin : g_row
        nts_clock_gate u_row_gate (
          .clk       (clk),
          .enable    (row_write[row]),
          .scan_en   (scan_en),
          .gated_clk (row_clock[row])
        );
      end

      logic [7:0][7:0]  fine_features;
      logic [7:0][7:0]  coarse_features;
      logic [3:0][7:0]  out_bias;
      logic [3:0]       hidden_shift;
      logic [3:0]       bias_shift;
      logic [7:0]       out_exponent;
      logic [2:0]       material;
      logic [3:0]       seq;
      logic [15:0][7:0] bias_low;
      logic [15:0][7:0] bias_high;

      always_ff @(posedge row_clock[ROW_FINE]) begin
        fine_features <= feature_data;
      end

      always_ff @(posedge row_clock[ROW_COARSE]) begin
        coarse_features <= feature_data;
      end

      always_ff @(posedge row_clock[ROW_PARAMETER]) begin
        out_bias     <= parameter_data[31:0];
        hidden_shift <= parameter_data[35:32];
        bias_shift   <= parameter_data[43:40];
        out_exponent <= parameter_data[55:48];
        material     <= parameter_material;
        seq          <= parameter_seq;
      end

      always_ff @(posedge row_clock[ROW_BIAS_LOW]) begin
        bias_low <= bias_data;
      end

      always_ff @(posedge row_clock[ROW_BIAS_HIGH]) begin
        bias_high <= bias_data;
      end

      assign slot_features[slot]     = {coarse_features, fine_features};
      assign slot_bias[slot]         = {bias_high, bias_low};
      assign slot_out_bias[slot]     = out_bias;
      assign slot_hidden_shift[slot] = hidden_shift;
      assign slot_bias_shift[slot]   = bias_shift;
      assign slot_out_exponent[slot] = out_exponent;
      assign slot_material[slot]     = material;
      assign slot_seq[slot]          = seq;
      assign slot_rows[slot]         = row_valid;

      // A row is written once per query
      assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) (row_write & row_valid) == '0);
    end
  endgenerate

  // ==========================================================================
  // Weight sequencer
  // ==========================================================================

  logic [6:0] count;
  logic [3:0] count_input;
  logic       count_layer2;
  logic [5:0] count_word;
  logic [4:0] issue_rows;
  logic       need_front;
  logic       need_coarse;
  logic       need_high;
  logic       ready;

  assign count_input  = count[3:0];
  assign count_layer2 = (count >= 7'(LAYER2_START));

  // Hold issue until the rows that the next MACs read are present
  assign issue_rows  = slot_rows[issue_slot];
  assign need_front  = (count == 7'd0);
  assign need_coarse = !count_layer2 && (count_input == 4'd8);
  assign need_high   = (count == 7'(BIAS_HIGH_START));

  assign ready = (!need_front || (issue_rows[ROW_FINE] && issue_rows[ROW_PARAMETER] && issue_rows[ROW_BIAS_LOW]))
              && (!need_coarse || issue_rows[ROW_COARSE])
              && (!need_high || issue_rows[ROW_BIAS_HIGH]);

  // A weight fill takes the SRAM, and the MLP waits for that cycle
  assign issue      = ready && !weight_stall;
  assign issue_last = (count == 7'(LAST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      issue_slot <= 1'b0;
    end else if (issue && issue_last) begin
      count      <= '0;
      issue_slot <= !issue_slot;
    end else if (issue) begin
      count <= count + 7'd1;
    end
  end

  // Set s starts at word 40 s
  logic [2:0] issue_material;
  logic [7:0] set_base;

  assign issue_material      = slot_material[issue_slot];
  assign set_base            = {issue_material, 5'b0} + {2'b0, issue_material, 3'b0};
  assign weight_read         = issue;
  assign weight_read_address = set_base + {2'b0, count_word};

  // ==========================================================================
  // Issue stage: word in the SRAM
  // ==========================================================================

  logic                 issue_valid;
  logic                 issue_clock;
  logic                 issued_slot;
  logic                 issued_layer2;
  logic [3:0]           issued_input;
  logic [PASS_BITS-1:0] issued_pass;
  logic                 issued_first;
  logic                 issued_last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  nts_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issued_slot      <= issue_slot;
    issued_layer2    <= count_layer2;
    issued_input     <= count_input;
    issued_pass      <= count[4 +: PASS_BITS];
    issued_first     <= (count_input == 4'd0);
    issued_last_pass <= count_layer2 ? issue_last : (count_input == 4'd15);
  end

  // ==========================================================================
  // Weight stage: weight word and activations registered
  // ==========================================================================

  logic [31:0][6:0]        hidden;
  logic [COLUMNS-1:0][7:0] weight_word;
  logic [GROUPS-1:0][7:0]  activation_next;
  logic [7:0]              feature;
  logic [4:0]              hidden_base;

  logic                    weight_valid;
  logic                    weight_clock;
  logic [COLUMNS-1:0][7:0] weight;
  logic [GROUPS-1:0][7:0]  activation;
  logic                    weighted_slot;
  logic                    weighted_layer2;
  logic [PASS_BITS-1:0]    weighted_pass;
  logic                    weighted_first;
  logic                    weighted_last_pass;

  // With 8 columns each word is read in two passes, bytes 0 to 7 and then
  // bytes 8 to 15
  generate
    if (COLUMNS == 16) begin : g_sixteen
      assign count_word  = count[5:0];
      assign weight_word = weight_read_data;
      assign hidden_base = {issued_input[2:0], 2'b00};
    end else begin : g_eight
      logic count_half;
      logic issued_half;

      assign count_half = count_layer2 ? count[3] : count[4];
      assign count_word = count_layer2 ? {3'b100, count[2:0]} : {1'b0, count[5], count[3:0]};

      always_ff @(posedge issue_clock) begin
        issued_half <= count_half;
      end

      assign weight_word = issued_half ? weight_read_data[127:64] : weight_read_data[63:0];
      assign hidden_base = {issued_input[2:0], issued_half, 1'b0};
    end
  endgenerate

  // Layer 1 sends one feature to every column, and layer 2 sends hidden
  // neuron 4 c + g to the columns of group g
  assign feature = slot_features[issued_slot][issued_input];

  genvar group;
  generate
    for (group = 0; group < GROUPS; group++) begin : g_activation
      assign activation_next[group] = issued_layer2 ? {1'b0, hidden[hidden_base + 5'(group)]} : feature;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= issue_valid;
    end
  end

  nts_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight             <= weight_word;
    activation         <= activation_next;
    weighted_slot      <= issued_slot;
    weighted_layer2    <= issued_layer2;
    weighted_pass      <= issued_pass;
    weighted_first     <= issued_first;
    weighted_last_pass <= issued_last_pass;
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  logic                     product_valid;
  logic                     product_clock;
  logic [COLUMNS-1:0][15:0] product_next;
  logic [COLUMNS-1:0][15:0] product;
  logic                     product_slot;
  logic                     product_layer2;
  logic [PASS_BITS-1:0]     product_pass;
  logic                     product_first;
  logic                     product_last_pass;

  genvar column;
  generate
    for (column = 0; column < COLUMNS; column++) begin : g_multiply
      assign product_next[column] = 16'($signed(weight[column]) * $signed(activation[column / 4]));
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
  end

  nts_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (weight_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product           <= product_next;
    product_slot      <= weighted_slot;
    product_layer2    <= weighted_layer2;
    product_pass      <= weighted_pass;
    product_first     <= weighted_first;
    product_last_pass <= weighted_last_pass;
  end

  // ==========================================================================
  // Accumulate stage and read-out
  // ==========================================================================

  logic [COLUMNS-1:0][23:0] accumulator;
  logic [COLUMNS-1:0][23:0] accumulator_next;
  logic [COLUMNS-1:0][23:0] readout;
  logic                     accumulator_clock;
  logic                     readout_clock;
  logic                     readout_load;
  logic                     readout_hidden;
  logic                     readout_slot;
  logic [PASS_BITS-1:0]     readout_pass;
  logic [31:0][7:0]         product_bias;
  logic [3:0]               product_bias_shift;

  assign product_bias       = slot_bias[product_slot];
  assign product_bias_shift = slot_bias_shift[product_slot];

  // The first MAC of a layer-1 pass adds the shifted hidden bias in place of
  // the feedback, and layer 2 starts from zero
  generate
    for (column = 0; column < COLUMNS; column++) begin : g_accumulate
      logic [7:0]  bias;
      logic [23:0] bias_term;
      logic [23:0] addend;

      assign bias      = product_bias[5'(product_pass) * 5'(COLUMNS) + 5'(column)];
      assign bias_term = 24'($signed(bias)) << product_bias_shift;

      always_comb begin
        if (!product_first) begin
          addend = accumulator[column];
        end else if (product_layer2) begin
          addend = '0;
        end else begin
          addend = bias_term;
        end
      end

      assign accumulator_next[column] = addend + 24'($signed(product[column]));
    end
  endgenerate

  nts_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= accumulator_next;
  end

  // The read-out takes the sum at the last accumulate of every pass, so the
  // last query of an idle lane completes too
  assign readout_load = product_valid && product_last_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_hidden <= 1'b0;
      sum_valid      <= 1'b0;
    end else begin
      readout_hidden <= readout_load && !product_layer2;
      sum_valid      <= readout_load && product_layer2;
    end
  end

  nts_clock_gate u_readout_gate (
    .clk       (clk),
    .enable    (readout_load),
    .scan_en   (scan_en),
    .gated_clk (readout_clock)
  );

  always_ff @(posedge readout_clock) begin
    readout      <= accumulator_next;
    readout_slot <= product_slot;
    readout_pass <= product_pass;
  end

  // Output biases in the accumulator scale, registered with the layer-2
  // read-out so that the reduction adds them from a register
  logic [3:0][7:0]  product_out_bias;
  logic [3:0][23:0] out_bias_term;
  logic             out_bias_clock;

  assign product_out_bias = slot_out_bias[product_slot];

  genvar output_index;
  generate
    for (output_index = 0; output_index < 4; output_index++) begin : g_out_bias
      assign out_bias_term[output_index] = 24'($signed(product_out_bias[output_index])) << product_bias_shift;
    end
  endgenerate

  nts_clock_gate u_out_bias_gate (
    .clk       (clk),
    .enable    (readout_load && product_layer2),
    .scan_en   (scan_en),
    .gated_clk (out_bias_clock)
  );

  always_ff @(posedge out_bias_clock) begin
    sum_bias <= out_bias_term;
  end

  // ==========================================================================
  // Hidden layer: ReLU, shift, saturation and buffer
  // ==========================================================================

  logic [COLUMNS-1:0][6:0] hidden_next;
  logic [3:0]              readout_hidden_shift;

  assign readout_hidden_shift = slot_hidden_shift[readout_slot];

  generate
    for (column = 0; column < COLUMNS; column++) begin : g_hidden
      logic [22:0] shifted;

      assign shifted = readout[column][22:0] >> readout_hidden_shift;

      always_comb begin
        if (readout[column][23]) begin
          hidden_next[column] = '0;
        end else if (|shifted[22:7]) begin
          hidden_next[column] = 7'd127;
        end else begin
          hidden_next[column] = shifted[6:0];
        end
      end
    end

    for (group = 0; group < PASSES; group++) begin : g_hidden_group
      logic hidden_clock;
      logic [COLUMNS-1:0][6:0] entries;

      nts_clock_gate u_hidden_gate (
        .clk       (clk),
        .enable    (readout_hidden && (readout_pass == PASS_BITS'(group))),
        .scan_en   (scan_en),
        .gated_clk (hidden_clock)
      );

      always_ff @(posedge hidden_clock) begin
        entries <= hidden_next;
      end

      assign hidden[group * COLUMNS +: COLUMNS] = entries;
    end
  endgenerate

  // ==========================================================================
  // Partial-sum reduction
  // ==========================================================================

  // Column 4 g + o holds a partial sum of output o
  generate
    for (output_index = 0; output_index < 4; output_index++) begin : g_reduce
      logic [GROUPS-1:0][23:0] partial;

      assign partial[0] = readout[output_index];

      for (group = 1; group < GROUPS; group++) begin : g_add
        assign partial[group] = partial[group - 1] + readout[4 * group + output_index];
      end

      assign sum_data[output_index] = partial[GROUPS - 1];
    end
  endgenerate

  assign sum_slot = readout_slot;

  // Every feature and bias is taken from a row of its own query
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) (issue_valid && !issued_layer2) |-> slot_rows[issued_slot][issued_input[3] ? ROW_COARSE : ROW_FINE]);
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) (product_valid && product_first && !product_layer2) |-> slot_rows[product_slot][ROW_PARAMETER]);
  assert property (@(posedge clk) disable iff (!assertions_armed || rst_n !== 1'b1) (product_valid && product_first && !product_layer2) |-> slot_rows[product_slot][(product_pass < PASS_BITS'(PASSES / 2)) ? ROW_BIAS_LOW : ROW_BIAS_HIGH]);

endmodule
