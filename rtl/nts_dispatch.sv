// ============================================================================
// nts_dispatch.sv : round-robin lane choice and query bus
// ============================================================================

module nts_dispatch (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        dispatch_enable,

  input  logic        head_valid,
  input  logic        head_invalid,
  input  logic [44:0] head_query,
  output logic        head_take,

  output logic [7:0]  lane_query_valid,
  output logic [40:0] lane_query_data,
  input  logic [7:0]  lane_query_free,

  output logic        allocate_valid,
  output logic        allocate_invalid,
  output logic [7:0]  allocate_tag,
  input  logic        entry_released,
  output logic [4:0]  entries_in_use
);

  // Lane slots
  logic [7:0] lane_open;
  logic [7:0] grant;
  logic       send;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_slots
    logic [1:0] free_slots;

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        free_slots <= 2'd2;
      end else begin
        free_slots <= free_slots - {1'b0, send && grant[lane]} + {1'b0, lane_query_free[lane]};
      end
    end

    assign lane_open[lane] = (free_slots != 2'd0);
  end

  // Round-robin choice, starting after the last lane served
  logic [7:0] last_grant;
  logic [7:0] after_last;
  logic [7:0] open_after;
  logic [7:0] first_after;
  logic [7:0] first_open;

  assign after_last  = ~((last_grant << 1) - 8'd1);
  assign open_after  = lane_open & after_last;
  assign first_after = open_after & (~open_after + 8'd1);
  assign first_open  = lane_open & (~lane_open + 8'd1);
  assign grant       = (open_after != 8'd0) ? first_after : first_open;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      last_grant <= 8'b1000_0000;
    end else if (send) begin
      last_grant <= grant;
    end
  end

  // Dispatch decision
  // An invalid query also waits for a lane with a free slot, which it does not
  // use, to keep the invalid check off the paths behind head_take.
  logic collector_open;

  assign collector_open = !entries_in_use[4];
  assign head_take      = head_valid && dispatch_enable && collector_open && (lane_open != 8'd0);
  assign send           = head_take && !head_invalid;

  // Collector entries
  logic [3:0] sequence_number;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sequence_number <= 4'd0;
      entries_in_use  <= 5'd0;
    end else begin
      sequence_number <= sequence_number + {3'd0, head_take};
      entries_in_use  <= entries_in_use + {4'd0, head_take} - {4'd0, entry_released};
    end
  end

  // Dispatch register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lane_query_valid <= 8'd0;
      allocate_valid   <= 1'b0;
    end else begin
      lane_query_valid <= send ? grant : 8'd0;
      allocate_valid   <= head_take;
    end
  end

  logic dispatch_clk;

  nts_clock_gate u_dispatch_gate (
    .clk       (clk),
    .enable    (head_take),
    .scan_en   (scan_en),
    .gated_clk (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    lane_query_data  <= {sequence_number, head_query[36:0]};
    allocate_invalid <= head_invalid;
    allocate_tag     <= head_query[44:37];
  end

endmodule
