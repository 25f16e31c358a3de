// ============================================================================
// nts_query_in.sv : query port, queue of eight and credit return (revision B)
// ============================================================================

module nts_query_in (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        core_reset_n,
  input  logic        core_ready,
  input  logic        scan_en,

  input  logic        query_valid,
  input  logic [63:0] query_data,
  output logic        query_credit,

  output logic        head_valid,
  output logic        head_invalid,
  output logic [44:0] head_query,
  input  logic        head_take,
  input  logic        dispatch_enable,

  output logic        query_written,
  output logic        invalid_query,
  output logic        queue_overflow,
  output logic        queue_stall,
  output logic [3:0]  queue_count,
  output logic [3:0]  queue_peak
);

  // Port registers
  logic        port_valid;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= query_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= query_data;
  end

  // Field check
  logic        port_invalid;
  logic [44:0] port_query;

  assign port_invalid = (port_data[39:32] > 8'd5) || (port_data[47:40] > 8'd2) || (port_data[63:56] != 8'd0);
  assign port_query   = {port_data[55:48], port_data[41:40], port_data[34:32], port_data[31:0]};

  // Queue state
  logic [3:0] count;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic       empty;
  logic       full;
  logic       accepted;
  logic       store;
  logic       pop;

  assign empty = (count == 4'd0);
  assign full  = (count == 4'd8);

  // The port register drops a query sampled just after rst_n was low, and
  // stage 1 drops one sampled with rst_n low.
  assign accepted = port_valid && port_reset_n;

  assign query_written  = accepted && !full;
  assign invalid_query  = query_written && port_invalid;
  assign queue_overflow = accepted && full;

  // An empty queue passes its query straight to the dispatcher
  assign store = query_written && !(empty && head_take);
  assign pop   = head_take && !empty;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count         <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      count         <= count + {3'd0, store} - {3'd0, pop};
      write_pointer <= write_pointer + {2'd0, store};
      read_pointer  <= read_pointer + {2'd0, pop};
    end
  end

  assign queue_count = count;

  // Occupancy peak
  // The register holds the largest occupancy of the cycles before this one,
  // and the field adds the occupancy of this cycle. Both fields of STATUS
  // therefore change at the same edge, and a read never finds the peak below
  // the occupancy. This is the register of revision ECO 3, kept so that the
  // two revisions hold the same state at every register.
  logic [3:0] peak_before;

  assign queue_peak = (count > peak_before) ? count : peak_before;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      peak_before <= 4'd0;
    end else begin
      peak_before <= queue_peak;
    end
  end

  // Entry storage
  // Every written query is copied into the entry at the write pointer, even one
  // that bypasses, to keep head_take out of the clock gate enables.
  logic [7:0][45:0] entry;

  for (genvar index = 0; index < 8; index++) begin : gen_entry
    logic        entry_clk;
    logic [45:0] stored;

    nts_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (query_written && (write_pointer == index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {port_invalid, port_query};
    end

    assign entry[index] = stored;
  end

  // Queue head
  assign head_valid   = empty ? accepted : 1'b1;
  assign head_invalid = empty ? port_invalid : entry[read_pointer][45];
  assign head_query   = empty ? port_query : entry[read_pointer][44:0];

  // Stall cycles
  // Cycles with dispatch disabled are not stalls.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_stall <= 1'b0;
    end else begin
      queue_stall <= !empty && !head_take && dispatch_enable;
    end
  end

  // Initial credits
  // They start one cycle after fill_tready rises, in cycles without a returned credit.
  logic       credit_enable;
  logic [3:0] initial_credits;
  logic       initial_credit;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      credit_enable <= 1'b0;
    end else begin
      credit_enable <= core_ready;
    end
  end

  assign initial_credit = credit_enable && (initial_credits != 4'd0) && !head_take;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      initial_credits <= 4'd8;
    end else begin
      initial_credits <= initial_credits - {3'd0, initial_credit};
    end
  end

  // Credit register
  // A returned credit goes out in the cycle after its query leaves the queue.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      query_credit <= 1'b0;
    end else begin
      query_credit <= head_take || initial_credit;
    end
  end

  // Credit bound
  credit_returned : assert property (
    @(posedge clk) disable iff (port_reset_n !== 1'b1)
    head_take |=> query_credit
  );

endmodule
