// ============================================================================
// nts_collect.sv : reorder buffer and result port
// ============================================================================

module nts_collect (
  input  logic             clk,
  input  logic             port_reset_n,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic             allocate_valid,
  input  logic             allocate_invalid,
  input  logic [3:0]       allocate_sequence,
  input  logic [7:0]       allocate_tag,

  input  logic [7:0]       lane_result_valid,
  input  logic [7:0][3:0]  lane_result_seq,
  input  logic [7:0][63:0] lane_result_data,

  output logic             result_valid,
  input  logic             result_ready,
  output logic [71:0]      result_data,

  output logic             entry_released,
  output logic             result_transferred
);

  localparam logic [63:0] QUIET_NAN = {4{16'h7E00}};

  // Reorder buffer entries
  logic [15:0]       entry_done;
  logic [15:0]       entry_nan;
  logic [15:0][7:0]  entry_tag;
  logic [15:0][63:0] entry_data;
  logic [3:0]        head;
  logic              release_head;

  for (genvar index = 0; index < 16; index++) begin : gen_entry
    logic [7:0]  lane_hit;
    logic        result_write;
    logic        allocate;
    logic [63:0] result_word;
    logic        data_clk;
    logic        tag_clk;
    logic [63:0] stored_data;
    logic [7:0]  stored_tag;
    logic        stored_nan;
    logic        done;

    // Result from whichever lane carries this sequence number
    for (genvar lane = 0; lane < 8; lane++) begin : gen_hit
      assign lane_hit[lane] = lane_result_valid[lane] && (lane_result_seq[lane] == index);
    end

    assign result_write = (lane_hit != 8'd0);
    assign allocate     = allocate_valid && (allocate_sequence == index);

    always_comb begin
      result_word = 64'd0;
      for (int lane = 0; lane < 8; lane++) begin
        result_word = result_word | (lane_result_data[lane] & {64{lane_hit[lane]}});
      end
    end

    nts_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (result_write),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored_data <= result_word;
    end

    nts_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (allocate),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored_tag <= allocate_tag;
      stored_nan <= allocate_invalid;
    end

    // An invalid query is complete as soon as it has its entry
    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        done <= 1'b0;
      end else if (release_head && (head == index)) begin
        done <= 1'b0;
      end else if (result_write || (allocate && allocate_invalid)) begin
        done <= 1'b1;
      end
    end

    assign entry_data[index] = stored_data;
    assign entry_tag[index]  = stored_tag;
    assign entry_nan[index]  = stored_nan;
    assign entry_done[index] = done;
  end

  // In-order release
  logic        skid_valid;
  logic [71:0] head_word;

  assign release_head = entry_done[head] && !skid_valid;
  assign head_word    = {entry_tag[head], entry_nan[head] ? QUIET_NAN : entry_data[head]};

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head           <= 4'd0;
      entry_released <= 1'b0;
    end else begin
      head           <= head + {3'd0, release_head};
      entry_released <= release_head;
    end
  end

  // Output skid buffer
  // Only the port register and the skid buffer see result_ready, and the
  // release waits for an empty skid buffer, so no port signal reaches the entries.
  logic        port_load;
  logic [71:0] skid_data;

  assign port_load = !result_valid || result_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else if (release_head) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_load && release_head) begin
      skid_data <= head_word;
    end
  end

  // Result port registers
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      result_valid <= 1'b0;
    end else if (port_load) begin
      result_valid <= skid_valid || release_head;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      result_data <= skid_valid ? skid_data : head_word;
    end
  end

  // Transfer event for the result counter
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result_transferred <= 1'b0;
    end else begin
      result_transferred <= result_valid && result_ready;
    end
  end

endmodule
