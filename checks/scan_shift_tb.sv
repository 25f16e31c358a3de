// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of the block
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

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

  `include "scan_chains.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks shift at 100 MHz with rising edges aligned. After the shift
  // s_axi_aclk runs at half the rate of clk, as in the functional mode.
  localparam real PERIOD_NS = 10.0;

  bit     divided = 1'b0;
  longint edges = 0;

  initial begin : clock_generator
    bit axi_phase;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    axi_phase = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      s_axi_aclk = divided ? !axi_phase : 1'b1;
      axi_phase = !axi_phase;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      if (!divided) s_axi_aclk = 1'b0;
    end
  end

  always @(posedge clk) edges <= edges + 1;

  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  // ==========================================================================
  // Shift patterns
  // ==========================================================================

  // Each chain gets its own pseudo-random stream, so a chain that is shorter,
  // longer or crossed with another is seen within a few bits.
  localparam int EXTRA = 64;
  localparam int SHIFTS = LONGEST + EXTRA;

  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][SHIFTS];

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_seen [CHAINS];
  int failures = 0;

  // After n shift edges, scan_out of a chain of length L shows the bit sent
  // before edge n - L + 1, inverted once for each flop. Until the chain has
  // been flushed its output is unknown, since every flop starts unknown.
  task automatic check_outputs(input int shifted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic expected;
      length = CHAIN_LENGTH[chain];
      if (first_seen[chain] < 0 && !$isunknown(scan_out[chain])) first_seen[chain] = shifted;
      if (shifted >= length) begin
        expected = sent[chain][shifted - length] ^ length[0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("chain %0d: after %0d shifts scan_out is %b, expected %b",
                     chain, shifted, scan_out[chain], expected);
          end
        end
      end
    end
  endtask

  // Flop p of a chain holds the bit sent before edge n - p, inverted p + 1
  // times, which holds the chain order against the table.
  task automatic check_probes(input int shifted);
    int wrong;
    wrong = 0;
    for (int index = 0; index < PROBES; index++) begin
      int chain;
      int position;
      logic expected;
      chain = PROBE_CHAIN[index];
      position = PROBE_POSITION[index];
      expected = sent[chain][shifted - 1 - position] ^ !position[0];
      if (probe[index] !== expected) begin
        wrong++;
        $display("chain %0d: flop %0d of the table holds %b after %0d shifts, expected %b",
                 chain, position, probe[index], shifted, expected);
      end
    end
    if (wrong > 0) begin
      failures++;
      $error("scan shift: %0d of %0d probed flops are not where the chain table puts them",
             wrong, PROBES);
    end
  endtask

  // Port controls after both resets
  task automatic check_resets();
    int credits;
    int ready_at;
    logic [7:0] controls;
    credits = 0;
    ready_at = -1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      controls = {query_credit, fill_tready, result_valid, s_axi_awready, s_axi_wready,
                  s_axi_bvalid, s_axi_arready, s_axi_rvalid};
      if ($isunknown(controls)) begin
        failures++;
        $error("scan shift: control outputs %b unknown %0d cycles after both resets",
               controls, cycle);
        break;
      end
      if (result_valid || s_axi_bvalid || s_axi_rvalid) begin
        failures++;
        $error("scan shift: a result or response is valid %0d cycles after both resets", cycle);
        break;
      end
      // Cycle 0 is sampled before the first edge that sees rst_n high
      if (ready_at < 0 && fill_tready) ready_at = cycle - 1;
      if (query_credit) credits++;
      next_cycle();
    end
    if (ready_at < 0 || ready_at > 4) begin
      failures++;
      $error("scan shift: fill_tready rose %0d cycles after rst_n was first sampled high, at most 4 allowed",
             ready_at);
    end
    if (credits != 8) begin
      failures++;
      $error("scan shift: %0d initial credits after both resets, 8 expected", credits);
    end
    $display("scan shift: after both resets fill_tready rose %0d cycles after rst_n and %0d credits returned",
             ready_at, credits);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin : stimulus
    int failed_chains;

    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    scan_en = 1'b1;
    scan_in = 'x;
    query_valid = 1'b0;
    query_data = '0;
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tuser = '0;
    result_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_seen[chain] = -1;
    end

    // Shift with scan_en held at 1, one new bit into every chain each cycle
    @(negedge clk);
    for (int shifted = 0; shifted < SHIFTS; shifted++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][shifted] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      check_outputs(shifted + 1);
      if (shifted + 1 == SHIFTS) check_probes(shifted + 1);
      @(negedge clk);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %4d, first known output after %4d shifts, %0d bits compared, %0d wrong",
               chain, CHAIN_LENGTH[chain], first_seen[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || first_seen[chain] != CHAIN_LENGTH[chain]) begin
        failed_chains++;
        $error("scan shift: chain %0d does not shift through exactly %0d flops",
               chain, CHAIN_LENGTH[chain]);
      end
    end
    failures += failed_chains;

    // Both resets follow the shift, as functional use requires
    scan_en = 1'b0;
    scan_in = '0;
    divided = 1'b1;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (10) next_cycle();
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    check_resets();

    if (failures == 0) begin
      $display("scan shift: PASS %0d chains, %0d flops, each shifted through its exact length", CHAINS, FLOPS);
    end else begin
      $display("scan shift: FAIL %0d of %0d chains wrong, %0d faults", failed_chains, CHAINS, failures);
    end
    $finish;
  end

endmodule
