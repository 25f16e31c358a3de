// ============================================================================
// nts.sv : neural texture sampler, block top level (revision B)
// ============================================================================

module nts (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         query_valid,
  input  logic [63:0]  query_data,
  output logic         query_credit,

  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         fill_tvalid,
  output logic         fill_tready,
  input  logic [127:0] fill_tdata,
  input  logic [18:0]  fill_tuser,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [71:0]  result_data,

  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // Reset tree
  logic       port_reset_n;
  logic       core_reset_n;
  logic [7:0] lane_reset_n;
  logic       core_ready;

  nts_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_reset_n (port_reset_n),
    .core_reset_n (core_reset_n),
    .lane_reset_n (lane_reset_n),
    .core_ready   (core_ready)
  );

  // Query port and queue
  logic        head_valid;
  logic        head_invalid;
  logic [44:0] head_query;
  logic        head_take;
  logic        dispatch_enable;
  logic        query_written;
  logic        invalid_query;
  logic        queue_overflow;
  logic        queue_stall;
  logic [3:0]  queue_count;
  logic [3:0]  queue_peak;

  nts_query_in u_query_in (
    .clk            (clk),
    .port_reset_n   (port_reset_n),
    .core_reset_n   (core_reset_n),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .query_valid    (query_valid),
    .query_data     (query_data),
    .query_credit   (query_credit),
    .head_valid     (head_valid),
    .head_invalid   (head_invalid),
    .head_query     (head_query),
    .head_take      (head_take),
    .dispatch_enable(dispatch_enable),
    .query_written  (query_written),
    .invalid_query  (invalid_query),
    .queue_overflow (queue_overflow),
    .queue_stall    (queue_stall),
    .queue_count    (queue_count),
    .queue_peak     (queue_peak)
  );

  // Dispatcher
  logic [7:0]  lane_query_valid;
  logic [40:0] lane_query_data;
  logic [7:0]  lane_query_free;
  logic        allocate_valid;
  logic        allocate_invalid;
  logic [7:0]  allocate_tag;
  logic        entry_released;
  logic [4:0]  entries_in_use;

  nts_dispatch u_dispatch (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .dispatch_enable  (dispatch_enable),
    .head_valid       (head_valid),
    .head_invalid     (head_invalid),
    .head_query       (head_query),
    .head_take        (head_take),
    .lane_query_valid (lane_query_valid),
    .lane_query_data  (lane_query_data),
    .lane_query_free  (lane_query_free),
    .allocate_valid   (allocate_valid),
    .allocate_invalid (allocate_invalid),
    .allocate_tag     (allocate_tag),
    .entry_released   (entry_released),
    .entries_in_use   (entries_in_use)
  );

  // Fill distribution
  logic [7:0]   lane_fill_valid;
  logic [2:0]   lane_fill_target;
  logic [7:0]   lane_fill_addr;
  logic [127:0] lane_fill_data;
  logic         fill_accepted;
  logic         fill_target_error;

  nts_fill u_fill (
    .clk               (clk),
    .port_reset_n      (port_reset_n),
    .core_ready        (core_ready),
    .scan_en           (scan_en),
    .fill_tvalid       (fill_tvalid),
    .fill_tready       (fill_tready),
    .fill_tdata        (fill_tdata),
    .fill_tuser        (fill_tuser),
    .lane_fill_valid   (lane_fill_valid),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .fill_accepted     (fill_accepted),
    .fill_target_error (fill_target_error)
  );

  // Lanes
  logic [7:0]       lane_result_valid;
  logic [7:0][3:0]  lane_result_seq;
  logic [7:0][63:0] lane_result_data;

  nts_lane u_lane_0 (
    .clk               (clk),
    .rst_n             (lane_reset_n[0]),
    .lane_query_valid  (lane_query_valid[0]),
    .lane_query_data   (lane_query_data),
    .lane_query_free   (lane_query_free[0]),
    .lane_fill_valid   (lane_fill_valid[0]),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .lane_result_valid (lane_result_valid[0]),
    .lane_result_seq   (lane_result_seq[0]),
    .lane_result_data  (lane_result_data[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  nts_lane u_lane_1 (
    .clk               (clk),
    .rst_n             (lane_reset_n[1]),
    .lane_query_valid  (lane_query_valid[1]),
    .lane_query_data   (lane_query_data),
    .lane_query_free   (lane_query_free[1]),
    .lane_fill_valid   (lane_fill_valid[1]),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .lane_result_valid (lane_result_valid[1]),
    .lane_result_seq   (lane_result_seq[1]),
    .lane_result_data  (lane_result_data[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  nts_lane u_lane_2 (
    .clk               (clk),
    .rst_n             (lane_reset_n[2]),
    .lane_query_valid  (lane_query_valid[2]),
    .lane_query_data   (lane_query_data),
    .lane_query_free   (lane_query_free[2]),
    .lane_fill_valid   (lane_fill_valid[2]),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .lane_result_valid (lane_result_valid[2]),
    .lane_result_seq   (lane_result_seq[2]),
    .lane_result_data  (lane_result_data[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  nts_lane u_lane_3 (
    .clk               (clk),
    .rst_n             (lane_reset_n[3]),
    .lane_query_valid  (lane_query_valid[3]),
    .lane_query_data   (lane_query_data),
    .lane_query_free   (lane_query_free[3]),
    .lane_fill_valid   (lane_fill_valid[3]),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .lane_result_valid (lane_result_valid[3]),
    .lane_result_seq   (lane_result_seq[3]),
    .lane_result_data  (lane_result_data[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  nts_lane u_lane_4 (
    .clk               (clk),
    .rst_n             (lane_reset_n[4]),
    .lane_query_valid  (lane_query_valid[4]),
    .lane_query_data   (lane_query_data),
    .lane_query_free   (lane_query_free[4]),
    .lane_fill_valid   (lane_fill_valid[4]),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .lane_result_valid (lane_result_valid[4]),
    .lane_result_seq   (lane_result_seq[4]),
    .lane_result_data  (lane_result_data[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8])
  );

  nts_lane u_lane_5 (
    .clk               (clk),
    .rst_n             (lane_reset_n[5]),
    .lane_query_valid  (lane_query_valid[5]),
    .lane_query_data   (lane_query_data),
    .lane_query_free   (lane_query_free[5]),
    .lane_fill_valid   (lane_fill_valid[5]),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .lane_result_valid (lane_result_valid[5]),
    .lane_result_seq   (lane_result_seq[5]),
    .lane_result_data  (lane_result_data[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:10]),
    .scan_out          (scan_out[11:10])
  );

  nts_lane u_lane_6 (
    .clk               (clk),
    .rst_n             (lane_reset_n[6]),
    .lane_query_valid  (lane_query_valid[6]),
    .lane_query_data   (lane_query_data),
    .lane_query_free   (lane_query_free[6]),
    .lane_fill_valid   (lane_fill_valid[6]),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .lane_result_valid (lane_result_valid[6]),
    .lane_result_seq   (lane_result_seq[6]),
    .lane_result_data  (lane_result_data[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:12]),
    .scan_out          (scan_out[13:12])
  );

  nts_lane u_lane_7 (
    .clk               (clk),
    .rst_n             (lane_reset_n[7]),
    .lane_query_valid  (lane_query_valid[7]),
    .lane_query_data   (lane_query_data),
    .lane_query_free   (lane_query_free[7]),
    .lane_fill_valid   (lane_fill_valid[7]),
    .lane_fill_target  (lane_fill_target),
    .lane_fill_addr    (lane_fill_addr),
    .lane_fill_data    (lane_fill_data),
    .lane_result_valid (lane_result_valid[7]),
    .lane_result_seq   (lane_result_seq[7]),
    .lane_result_data  (lane_result_data[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:14]),
    .scan_out          (scan_out[15:14])
  );

  // Collector
  logic result_transferred;

  nts_collect u_collect (
    .clk                (clk),
    .port_reset_n       (port_reset_n),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .allocate_valid     (allocate_valid),
    .allocate_invalid   (allocate_invalid),
    .allocate_sequence  (lane_query_data[40:37]),
    .allocate_tag       (allocate_tag),
    .lane_result_valid  (lane_result_valid),
    .lane_result_seq    (lane_result_seq),
    .lane_result_data   (lane_result_data),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_data        (result_data),
    .entry_released     (entry_released),
    .result_transferred (result_transferred)
  );

  // Registers
  nts_regs u_regs (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .core_ready         (core_ready),
    .scan_en            (scan_en),
    .s_axi_aclk         (s_axi_aclk),
    .s_axi_aresetn      (s_axi_aresetn),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .dispatch_enable    (dispatch_enable),
    .query_written      (query_written),
    .invalid_query      (invalid_query),
    .queue_overflow     (queue_overflow),
    .queue_stall        (queue_stall),
    .fill_accepted      (fill_accepted),
    .fill_target_error  (fill_target_error),
    .result_transferred (result_transferred),
    .queue_count        (queue_count),
    .queue_peak         (queue_peak),
    .entries_in_use     (entries_in_use)
  );

  // Top-level scan chains
  // Chains 16 to 20 are stitched in the layout, so their ends are tied here.
  assign scan_out[20:16] = 5'd0;

endmodule
