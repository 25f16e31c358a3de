// ============================================================================
// nts_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module nts_xcheck_tb;

  logic         clk;
  logic         rst_n;
  logic         query_valid;
  logic [63:0]  query_data;
  logic         query_credit;
  logic         s_axi_aclk;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         fill_tvalid;
  logic         fill_tready;
  logic [127:0] fill_tdata;
  logic [18:0]  fill_tuser;
  logic         result_valid;
  logic         result_ready;
  logic [71:0]  result_data;
  logic         scan_en;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  nts dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .query_valid   (query_valid),
    .query_data    (query_data),
    .query_credit  (query_credit),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .fill_tvalid   (fill_tvalid),
    .fill_tready   (fill_tready),
    .fill_tdata    (fill_tdata),
    .fill_tuser    (fill_tuser),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 1.0;
  longint cycle = 0;

  initial begin : clock_generator
    bit axi_phase;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    axi_phase = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = !axi_phase;
      axi_phase = !axi_phase;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic next_axi_cycle();
    @(posedge s_axi_aclk);
    #(period_ns / 4.0);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  failures = 0;
  bit  checking = 1'b0;

  task automatic check_known(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      failures++;
      $error("%s is unknown at cycle %0d after both resets", name, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known("query_credit", {1'b0, query_credit});
      check_known("fill_tready", {1'b0, fill_tready});
      check_known("result_valid", {1'b0, result_valid});
      check_known("s_axi_awready", {1'b0, s_axi_awready});
      check_known("s_axi_wready", {1'b0, s_axi_wready});
      check_known("s_axi_bvalid", {1'b0, s_axi_bvalid});
      check_known("s_axi_bresp", s_axi_bresp);
      check_known("s_axi_arready", {1'b0, s_axi_arready});
      check_known("s_axi_rvalid", {1'b0, s_axi_rvalid});
      check_known("s_axi_rresp", s_axi_rresp);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Data inputs stay unknown except where a transfer needs them, so that an
  // unknown value that reaches a control output is seen
  initial begin : stimulus
    int core_reset_cycles;

    core_reset_cycles = 10;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));

    rst_n = (core_reset_cycles > 0) ? 1'b0 : 1'bx;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    query_valid = 1'b0;
    query_data = 'x;
    fill_tvalid = 1'b0;
    fill_tdata = 'x;
    fill_tuser = 'x;
    result_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;

    // both resets, the register reset inside the core reset
    repeat (3) next_axi_cycle();
    s_axi_aresetn = 1'b1;
    repeat (core_reset_cycles) next_cycle();
    rst_n = 1'b1;
    next_cycle();
    checking = 1'b1;

    // idle after reset
    repeat (40) next_cycle();

    // one of each transfer, with unknown data where the port ignores it
    result_ready = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    // the 8 initial credits have arrived during the idle cycles
    for (int i = 0; i < 3; i++) begin
      query_valid = 1'b1;
      query_data = {8'd0, 8'(i), 8'(i % 3), 8'(i), 32'h8000_8000};
      next_cycle();
      query_valid = 1'b0;
      query_data = 'x;
    end
    fill_tvalid = 1'b1;
    fill_tuser = {8'hFF, 3'd4, 8'd3};
    next_cycle();
    fill_tvalid = 1'b0;
    fill_tuser = 'x;

    next_axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h008;
    while (s_axi_arready !== 1'b1) next_axi_cycle();
    next_axi_cycle();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = 12'h00C;
    s_axi_wdata = 32'd7;
    s_axi_wstrb = 4'hF;
    while (s_axi_awready !== 1'b1) next_axi_cycle();
    next_axi_cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;

    repeat (200) next_cycle();
    checking = 1'b0;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #(20000.0 * period_ns);
    $error("watchdog: the check did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
