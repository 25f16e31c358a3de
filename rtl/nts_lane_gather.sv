// ============================================================================
// nts_lane_gather.sv : latent bank reads and corner sort
// ============================================================================

module nts_lane_gather (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Query from the address generator
  input  logic             query_valid,
  input  logic             query_slot,
  input  logic [2:0]       query_material,
  input  logic [3:0]       query_seq,
  input  logic [3:0][7:0]  query_fine_address,
  input  logic [3:0][7:0]  query_coarse_address,
  input  logic [1:0]       query_fine_parity,
  input  logic [1:0]       query_coarse_parity,
  input  logic [7:0]       query_fine_fx,
  input  logic [7:0]       query_fine_fy,
  input  logic [7:0]       query_coarse_fx,
  input  logic [7:0]       query_coarse_fy,
  output logic             query_release,

  // Latent banks
  input  logic             latent_stall,
  output logic [3:0]       latent_read,
  output logic [3:0][7:0]  latent_read_address,
  input  logic [3:0][31:0] latent_read_data,

  // Corners of one level to the interpolator
  output logic             corner_valid,
  output logic             corner_slot,
  output logic             corner_coarse,
  output logic [7:0]       corner_fx,
  output logic [7:0]       corner_fy,
  output logic [7:0][3:0]  corner_base,
  output logic [7:0][4:0]  corner_step_x,
  output logic [7:0][4:0]  corner_step_y,
  output logic [7:0][5:0]  corner_step_xy,

  // Constant rows to the MLP
  output logic             constant_slot,
  output logic             parameter_write,
  output logic [63:0]      parameter_data,
  output logic [2:0]       parameter_material,
  output logic [3:0]       parameter_seq,
  output logic [1:0]       bias_write,
  output logic [127:0]     bias_data
);

  // Rows in gather order
  localparam logic [2:0] ROW_FINE      = 3'd0;
  localparam logic [2:0] ROW_PARAMETER = 3'd1;
  localparam logic [2:0] ROW_BIAS_LOW  = 3'd2;
  localparam logic [2:0] ROW_COARSE    = 3'd3;
  localparam logic [2:0] ROW_BIAS_HIGH = 3'd4;

  // ==========================================================================
  // Row sequencer
  // ==========================================================================

  logic [2:0] row;
  logic       row_issue;

  // A latent fill takes its bank for one cycle, and the row read waits
  assign row_issue     = query_valid && !latent_stall;
  assign query_release = row_issue && (row == ROW_BIAS_HIGH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= ROW_FINE;
    end else if (query_release) begin
      row <= ROW_FINE;
    end else if (row_issue) begin
      row <= row + 3'd1;
    end
  end

  // Constant words of material set s
  logic [7:0] parameter_address;
  logic [7:0] bias_low_address;
  logic [7:0] bias_high_address;

  assign parameter_address = {6'b111111, query_material[2:1]};
  assign bias_low_address  = {4'b1111, query_material, 1'b0};
  assign bias_high_address = {4'b1111, query_material, 1'b1};

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank++) begin : g_bank
      // The parameter row reads banks 2 (s mod 2) and 2 (s mod 2) + 1 only
      assign latent_read[bank] = row_issue && ((row != ROW_PARAMETER) || (query_material[0] == 1'(bank / 2)));

      always_comb begin
        case (row)
          ROW_FINE:      latent_read_address[bank] = query_fine_address[bank];
          ROW_PARAMETER: latent_read_address[bank] = parameter_address;
          ROW_BIAS_LOW:  latent_read_address[bank] = bias_low_address;
          ROW_COARSE:    latent_read_address[bank] = query_coarse_address[bank];
          default:       latent_read_address[bank] = bias_high_address;
        endcase
      end
    end
  endgenerate

  // ==========================================================================
  // Read stage: row in flight in the banks
  // ==========================================================================

  logic       read_valid;
  logic [2:0] read_row;
  logic       read_slot;
  logic [2:0] read_material;
  logic [3:0] read_seq;
  logic [1:0] read_parity;
  logic [7:0] read_fx;
  logic [7:0] read_fy;
  logic       read_clock;
  logic       row_coarse;

  assign row_coarse = (row == ROW_COARSE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= row_issue;
    end
  end

  nts_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (row_issue),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_row      <= row;
    read_slot     <= query_slot;
    read_material <= query_material;
    read_seq      <= query_seq;
    read_parity   <= row_coarse ? query_coarse_parity : query_fine_parity;
    read_fx       <= row_coarse ? query_coarse_fx : query_fine_fx;
    read_fy       <= row_coarse ? query_coarse_fy : query_fine_fy;
  end

  // ==========================================================================
  // Data register: latent words sorted into corners
  // ==========================================================================

  localparam int L00 = 0;
  localparam int L10 = 1;
  localparam int L01 = 2;
  localparam int L11 = 3;

  logic             latent_row;
  logic [3:0][31:0] sorted_data;
  logic [7:0][3:0]  base;
  logic [7:0][4:0]  step_x;
  logic [7:0][4:0]  step_y;
  logic [7:0][5:0]  step_xy;
  logic             data_clock;

  assign latent_row = read_valid && ((read_row == ROW_FINE) || (read_row == ROW_COARSE));

  // Corner {dy, dx} lies in bank {y0[0] ^ dy, x0[0] ^ dx}
  genvar corner;
  generate
    for (corner = 0; corner < 4; corner++) begin : g_corner
      assign sorted_data[corner] = latent_read_data[2'(corner) ^ read_parity];
    end
  endgenerate

  // The corner differences are taken here, where the SRAM output leaves time,
  // so that no subtraction precedes a product in the interpolator
  genvar channel;
  generate
    for (channel = 0; channel < 8; channel++) begin : g_channel
      logic signed [3:0] corner00;
      logic signed [3:0] corner10;
      logic signed [3:0] corner01;
      logic signed [3:0] corner11;

      assign corner00 = sorted_data[L00][4 * channel +: 4];
      assign corner10 = sorted_data[L10][4 * channel +: 4];
      assign corner01 = sorted_data[L01][4 * channel +: 4];
      assign corner11 = sorted_data[L11][4 * channel +: 4];

      assign base[channel]    = corner00;
      assign step_x[channel]  = 5'(corner10) - 5'(corner00);
      assign step_y[channel]  = 5'(corner01) - 5'(corner00);
      assign step_xy[channel] = 6'(corner11) - 6'(corner10) - 6'(corner01) + 6'(corner00);
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= latent_row;
    end
  end

  nts_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (latent_row),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    corner_slot    <= read_slot;
    corner_coarse  <= (read_row == ROW_COARSE);
    corner_fx      <= read_fx;
    corner_fy      <= read_fy;
    corner_base    <= base;
    corner_step_x  <= step_x;
    corner_step_y  <= step_y;
    corner_step_xy <= step_xy;
  end

  // ==========================================================================
  // Constant rows, registered in the MLP's slot
  // ==========================================================================

  assign constant_slot      = read_slot;
  assign parameter_write    = read_valid && (read_row == ROW_PARAMETER);
  assign parameter_data     = read_material[0] ? {latent_read_data[3], latent_read_data[2]} : {latent_read_data[1], latent_read_data[0]};
  assign parameter_material = read_material;
  assign parameter_seq      = read_seq;
  assign bias_write[0]      = read_valid && (read_row == ROW_BIAS_LOW);
  assign bias_write[1]      = read_valid && (read_row == ROW_BIAS_HIGH);
  assign bias_data          = latent_read_data;

endmodule
