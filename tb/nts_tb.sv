// ============================================================================
// nts_tb.sv : self-checking testbench of the whole sampler
// ============================================================================

`timescale 1ns / 1ps

module nts_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL      = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR        = 12'h00C;
  localparam logic [11:0] ADDRESS_QUERY_COUNT  = 12'h010;
  localparam logic [11:0] ADDRESS_RESULT_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_FILL_COUNT   = 12'h018;
  localparam logic [11:0] ADDRESS_STALL_COUNT  = 12'h01C;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int INVALID_QUERY  = 0;
  localparam int QUEUE_OVERFLOW = 1;
  localparam int FILL_TARGET    = 2;

  // Fill events of the FILL_TARGET flag
  localparam int FILL_BAD_TARGET = 0;
  localparam int FILL_EMPTY_MASK = 1;
  localparam int FILL_BOTH       = 2;

  // Revision ECO 2 flags a beat with an empty lane mask and counts no stall
  // cycle with dispatch disabled
`ifdef NTS_ECO2
  localparam bit ECO2 = 1'b1;
`else
  localparam bit ECO2 = 1'b0;
`endif

  // Revision ECO 3 adds the queue peak in STATUS bits 12:9
`ifdef NTS_ECO3
  localparam bit ECO3 = 1'b1;
`else
  localparam bit ECO3 = 1'b0;
`endif

  localparam logic [63:0] NAN_DATA = 64'h7E00_7E00_7E00_7E00;

  localparam int POOL_DEPTH = 48;
  localparam int HOLD_CASES = 16;
  localparam int IMAGE_A = 0;
  localparam int IMAGE_T = 1;
  localparam int IMAGE_W = 2;

  localparam int QUEUE_DEPTH = 8;
  localparam int COLLECTOR_DEPTH = 16;
  localparam int LANES = 8;
  localparam int LANE_SLOTS = 2;

  // A credit returns at most 3 cycles after its query leaves the queue. In
  // an idle block a query leaves the queue at most two edges after the edge
  // that samples it, so its credit is expected within 5 cycles.
  localparam int CREDIT_RETURN_BOUND = 5;

  localparam longint RUN_LIMIT_CYCLES = 400_000;
  localparam int PROGRESS_LIMIT_CYCLES = 4000;
  localparam int HANDSHAKE_LIMIT = 400;
  localparam int FAILURE_LIMIT = 40;
  localparam int HISTORY_DEPTH = 256;

  // ==========================================================================
  // Block ports
  // ==========================================================================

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

  // Both clocks come from one process, so that their rising edges fall in
  // the same time step in every simulator.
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

  // Test code acts at 1/8 of a cycle after an edge and the port driver at
  // 1/4, so every test decision is visible to the driver in the same cycle.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 8.0);
  endtask

  task automatic next_axi_cycle();
    @(posedge s_axi_aclk);
    #(period_ns / 8.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // ==========================================================================
  // Failure reporting and random numbers
  // ==========================================================================

  int     error_count = 0;
  string  test_name = "workload";
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // +keep_going lets a run go on after a failure, so that one run lists
  // every check that fails. The run still ends in BENCH FAIL.
  bit     keep_going = 1'b0;
  string  failures[$];
  longint failure_cycles[$];
  int     failures_reported = 0;

  // A failure is queued here and reported by one process, which ends the
  // run in the same time step. The simulator compiles a task into every
  // place that calls it, and the bench has over a thousand checks.
  task automatic fail(input string message);
    error_count++;
    failures.push_back(message);
    failure_cycles.push_back(cycle);
  endtask

  initial begin : failure_report
    string report;
    forever begin
      wait (failures_reported != error_count);
      report = $sformatf("[cycle %0d] %s: %s", failure_cycles.pop_front(), test_name,
                         failures.pop_front());
      failures_reported++;
      $display("%s", report);
      $display("BENCH FAIL");
      $error("%s", report);
      if (!keep_going || failures_reported >= FAILURE_LIMIT) $finish;
    end
  end

  // Lets the report process print what is queued before the run ends
  task automatic wait_reports();
    wait (failures_reported == error_count);
  endtask

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic logic [127:0] random_wide();
    return {next_random(), next_random()};
  endfunction

  // ==========================================================================
  // Memory images and query pools
  // ==========================================================================

  logic [31:0]  latent_a [0:1023];
  logic [31:0]  latent_t [0:1023];
  logic [31:0]  latent_w [0:1023];
  logic [127:0] weight_a [0:255];
  logic [127:0] weight_w [0:255];
  // The three query pools share one array, image A's first, so that a query
  // is taken from them by one index
  localparam int POOL_T_BASE = 6 * 3 * POOL_DEPTH;
  localparam int POOL_W_BASE = POOL_T_BASE + 6 * POOL_DEPTH;
  logic [135:0] pools [0:POOL_W_BASE+3*POOL_DEPTH-1];
  logic [55:0]  hold_bursts [0:HOLD_CASES-1];

  initial begin : load_cases
    $readmemh("tests/cases/latent_a.hex", latent_a);
    $readmemh("tests/cases/latent_t.hex", latent_t);
    $readmemh("tests/cases/latent_w.hex", latent_w);
    $readmemh("tests/cases/weight_a.hex", weight_a);
    $readmemh("tests/cases/weight_w.hex", weight_w);
    $readmemh("tests/cases/pool_a.hex", pools, 0, POOL_T_BASE - 1);
    $readmemh("tests/cases/pool_t.hex", pools, POOL_T_BASE, POOL_W_BASE - 1);
    $readmemh("tests/cases/pool_w.hex", pools, POOL_W_BASE, POOL_W_BASE + 3 * POOL_DEPTH - 1);
    $readmemh("tests/cases/hold_bursts.hex", hold_bursts);
  end

  function automatic logic [31:0] latent_word(input int image, input int bank,
                                               input int address);
    case (image)
      IMAGE_T: return latent_t[256 * bank + address];
      IMAGE_W: return latent_w[256 * bank + address];
      default: return latent_a[256 * bank + address];
    endcase
  endfunction

  function automatic logic [127:0] weight_word(input int image, input int address);
    return (image == IMAGE_W) ? weight_w[address] : weight_a[address];
  endfunction

  // Contents of tile 2 and set 5, which some runs replace
  int tile2_image = IMAGE_A;
  int set5_image = IMAGE_A;

  // ==========================================================================
  // Port driver state
  // ==========================================================================

  typedef struct {
    logic [63:0] query;
    logic [63:0] expected;
    longint      at_cycle;
    bit          no_credit;
    bit          expect_drop;
    bit          after_fill;
    bit          check_latency;
    int          exact_latency;
  } send_t;

  typedef struct {
    logic [71:0] expected;
    logic [63:0] query;
    longint      sample_cycle;
    bit          check_latency;
    int          exact_latency;
  } expect_t;

  typedef struct {
    logic [18:0]  user;
    logic [127:0] data;
    longint       at_cycle;
    bit           mark;
  } beat_t;

  send_t   send_queue[$];
  expect_t scoreboard[$];
  beat_t   fill_queue[$];

  // Reset edges, as indices of clk edges: reset_begin is the first edge that
  // samples rst_n low, reset_end the first that samples it high again.
  longint reset_begin = -20;
  longint reset_end = -10;
  bit     rst_at_edge = 1'b1;
  bit     checks_on = 1'b0;

  int     credits = 0;
  longint queries_in = 0;
  longint results_out = 0;
  longint fills_in = 0;
  int     next_tag = 0;
  longint last_sample_cycle = 0;
  longint last_credit_cycle = 0;
  bit     record_credits = 1'b0;
  longint credit_cycles[$];
  bit     first_credit_seen = 1'b0;
  bit     tready_seen = 1'b0;

  int     ready_mode = 1;
  int     ready_percent = 100;
  bit     prev_valid = 1'b0;
  bit     prev_ready = 1'b0;
  logic [71:0] prev_data = '0;
  bit     front_offered = 1'b0;
  longint front_offer_cycle = 0;
  int     latency_bound = 68;
  int     max_latency = 0;
  bit     record_results = 1'b0;
  longint result_cycles[$];
  longint fill_cycles[$];
  int     progress_cycles = 0;

  logic [2:0] error_expected = 3'b000;

  function automatic bit query_is_valid(input logic [63:0] query);
    return query[39:32] <= 8'd5 && query[47:40] <= 8'd2 && query[63:56] == 8'd0;
  endfunction

  function automatic bit core_in_reset();
    return reset_begin > reset_end;
  endfunction

  function automatic bit fill_sets_error(input logic [18:0] user);
    return user[10:8] > 3'd4 || (ECO2 && user[18:11] == 8'd0);
  endfunction

  // STALL_COUNT rise per cycle of a held queue with dispatch disabled
  function automatic int disabled_stall_rate();
    return ECO2 ? 0 : 1;
  endfunction

  // ==========================================================================
  // Queue occupancy, peak and stall cycles at the ports
  // ==========================================================================

  // The occupancy after edge T is the number of queries sampled before T and
  // not dropped, less the returned credits high in cycles that start at T or
  // earlier. Until a cycle without a credit follows the first 8 credits
  // after a core reset, the port does not tell an initial credit from a
  // returned one. Two counts are kept until then: one takes every credit as
  // initial while initial credits are left, and one as returned wherever a
  // query could have left in the cycle before. They bound the occupancy and
  // the peak, and are equal from that cycle on.
  typedef struct {
    longint at_edge;
    int     occupancy_low;
    int     occupancy_high;
    int     peak_low;
    int     peak_high;
  } queue_state_t;

  queue_state_t queue_history [HISTORY_DEPTH];

  int     queue_sampled = 0;
  bit     sampled_before = 1'b0;
  bit     sampled_now = 1'b0;
  int     returned_late = 0;
  int     returned_early = 0;
  int     initial_late = 0;
  int     initial_early = 0;
  bit     queue_settled = 1'b0;
  int     peak_low = 0;
  int     peak_high = 0;
  queue_state_t queue_state = '{0, 0, 0, 0, 0};

  // ENABLE as the dispatcher sees it, from cycle H + 1 of a write to CONTROL
  // whose handshake edge is H. A register reset returns CONTROL to 1 at an
  // edge the bench does not pin, so ENABLE counts as set from its start, and
  // as known again 4 cycles after its end.
  bit     enable_seen = 1'b1;
  bit     enable_before = 1'b1;
  bit     enable_exact = 1'b1;
  longint enable_unknown_until = -1;
  longint enable_write_edge = -1;
  bit     enable_write_value = 1'b1;

  // Stall cycles that the ports give, and the cycles in which they could not
  // be told
  longint model_stalls = 0;
  longint model_stall_gaps = 0;

  task automatic queue_model_reset();
    queue_sampled = 0;
    sampled_before = 1'b0;
    sampled_now = 1'b0;
    returned_late = 0;
    returned_early = 0;
    initial_late = 0;
    initial_early = 0;
    queue_settled = 1'b0;
    peak_low = 0;
    peak_high = 0;
  endtask

  task automatic schedule_enable(input longint handshake, input logic [31:0] data);
    enable_write_edge = handshake + 1;
    enable_write_value = data[0];
  endtask

  // Called once per cycle with the credit of the cycle that starts at the edge
  task automatic queue_model_cycle(input longint edge_index, input bit credit);
    int  occupancy_low;
    int  occupancy_high;
    bit  could_leave;

    enable_before = enable_seen;
    if (enable_write_edge >= 0 && edge_index >= enable_write_edge) begin
      enable_seen = enable_write_value;
      enable_write_edge = -1;
    end
    if (s_axi_aresetn !== 1'b1) begin
      if (!enable_seen || edge_index <= enable_unknown_until) enable_unknown_until = edge_index + 4;
      enable_seen = 1'b1;
    end
    enable_exact = edge_index > enable_unknown_until + 1;

    queue_sampled += int'(sampled_before);
    sampled_before = sampled_now;
    sampled_now = 1'b0;

    // the cycle before was a stall if the queue held a query and none left
    if (queue_settled && enable_exact && queue_state.occupancy_low == queue_state.occupancy_high) begin
      if (queue_state.occupancy_low >= 1 && !credit && (enable_before || !ECO2)) model_stalls++;
    end else begin
      model_stall_gaps++;
    end

    // credits
    if (credit && queue_settled) begin
      returned_late++;
      returned_early++;
    end else if (credit) begin
      if (initial_late < QUEUE_DEPTH) initial_late++;
      else returned_late++;
      could_leave = enable_before && queue_sampled - returned_early >= 1;
      if (initial_early == QUEUE_DEPTH || could_leave) returned_early++;
      else initial_early++;
    end else if (initial_late + returned_late >= QUEUE_DEPTH) begin
      queue_settled = 1'b1;
      returned_early = returned_late;
      initial_early = initial_late;
    end

    occupancy_low = queue_sampled - returned_early;
    occupancy_high = queue_sampled - returned_late;
    if (occupancy_low > peak_low) peak_low = occupancy_low;
    if (occupancy_high > peak_high) peak_high = occupancy_high;
    queue_state = '{edge_index, occupancy_low, occupancy_high, peak_low, peak_high};
    queue_history[edge_index % HISTORY_DEPTH] = queue_state;
  endtask

  function automatic string state_range(input int low, input int high);
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d-%0d", low, high);
  endfunction

  // Occupancy after an edge, where the ports give it exactly
  function automatic int occupancy_at(input longint at_edge);
    queue_state_t state;
    state = queue_history[at_edge % HISTORY_DEPTH];
    if (state.at_edge != at_edge || state.occupancy_low != state.occupancy_high) return -1;
    return state.occupancy_low;
  endfunction

  // ==========================================================================
  // Port driver: query, fill and result ports, once per clk cycle
  // ==========================================================================

  task automatic check_result(input logic [71:0] seen);
    expect_t expected;
    int      latency;
    expected = scoreboard.pop_front();
    latency = int'(front_offer_cycle - expected.sample_cycle);

    if (seen[71:64] !== expected.expected[71:64]) begin
      foreach (scoreboard[i]) begin
        if (scoreboard[i].expected[71:64] === seen[71:64]) begin
          fail($sformatf("result out of order: tag %02h arrived before tag %02h",
                         seen[71:64], expected.expected[71:64]));
        end
      end
      fail($sformatf("result with tag %02h, expected tag %02h", seen[71:64],
                     expected.expected[71:64]));
    end

    if (seen !== expected.expected) begin
      fail($sformatf("query %016h: result %018h, expected %018h", expected.query,
                     seen, expected.expected));
    end

    if (expected.exact_latency != 0 && latency != expected.exact_latency) begin
      fail($sformatf("query %016h: result offered %0d cycles after the query, expected %0d",
                     expected.query, latency, expected.exact_latency));
    end

    if (expected.check_latency) begin
      if (latency > max_latency) max_latency = latency;
      if (latency > latency_bound) begin
        fail($sformatf("query %016h: latency %0d cycles, bound %0d", expected.query,
                       latency, latency_bound));
      end
    end
  endtask

  task automatic port_cycle();
    longint edge_index;
    bit     rst_next;
    bit     quiet;
    bit     fill_mark;
    bit     ready;
    bit     send;
    bit     dropped;
    bit     credit_seen;
    send_t  item;
    beat_t  beat;
    logic [63:0] query;
    expect_t entry;

    edge_index = cycle;
    rst_next = (rst_n === 1'b1);
    fill_mark = 1'b0;

    // reset edges
    if (!rst_next && rst_at_edge) reset_begin = edge_index + 1;
    if (rst_next && !rst_at_edge) reset_end = edge_index + 1;

    // A core reset clears everything in flight from its second cycle on
    if (edge_index == reset_begin + 1) begin
      queue_model_reset();
      scoreboard.delete();
      queries_in = 0;
      results_out = 0;
      fills_in = 0;
      error_expected = 3'b000;
      first_credit_seen = 1'b0;
      tready_seen = 1'b0;
      front_offered = 1'b0;
      prev_valid = 1'b0;
      checks_on = 1'b1;
    end
    if (!rst_next) credits = 0;

    quiet = core_in_reset() ? (edge_index >= reset_begin + 1)
                            : (edge_index >= reset_begin + 1 && edge_index <= reset_end);

    // port outputs during and after a core reset
    if (checks_on) begin
      if (quiet) begin
        if (query_credit !== 1'b0) fail("query_credit is not low during a core reset");
        if (fill_tready !== 1'b0) fail("fill_tready is not low during a core reset");
        if (result_valid !== 1'b0) fail("result_valid is not low during a core reset");
      end else if (!core_in_reset()) begin
        if (edge_index == reset_end + 1 && query_credit !== 1'b0) begin
          fail("initial credit before the cycle after edge R+2");
        end
        if (edge_index >= reset_end + 4 && fill_tready !== 1'b1) begin
          fail("fill_tready is not high 4 cycles after a core reset");
        end
        if (tready_seen && fill_tready !== 1'b1) fail("fill_tready fell outside a core reset");
        if (edge_index == reset_end + 6 && !first_credit_seen && query_credit !== 1'b1) begin
          fail("no initial credit by the cycle after edge R+6");
        end
      end
    end
    if (fill_tready === 1'b1 && !core_in_reset()) tready_seen = 1'b1;

    // credits
    credit_seen = checks_on && !quiet && rst_next && query_credit === 1'b1;
    if (credit_seen) begin
      credits++;
      first_credit_seen = 1'b1;
      last_credit_cycle = edge_index;
      if (record_credits) credit_cycles.push_back(edge_index);
      if (credits > QUEUE_DEPTH) fail("more than 8 credits returned to the sender");
    end
    queue_model_cycle(edge_index, credit_seen);

    // result port: a held result keeps its data
    if (checks_on && !quiet && prev_valid && !prev_ready) begin
      if (result_valid !== 1'b1) fail("result_valid fell without a transfer");
      else if (result_data !== prev_data) fail("result_data changed while result_ready was low");
    end

    if (checks_on && !quiet && result_valid === 1'b1) begin
      if (scoreboard.size() == 0) begin
        fail($sformatf("result %018h offered with no query outstanding", result_data));
      end
      if (!front_offered) begin
        front_offered = 1'b1;
        front_offer_cycle = edge_index + 1;
      end
    end

    case (ready_mode)
      0: ready = 1'b0;
      1: ready = 1'b1;
      default: ready = random_below(100) < ready_percent;
    endcase
    result_ready = ready;

    if (checks_on && !quiet && result_valid === 1'b1 && ready) begin
      check_result(result_data);
      front_offered = 1'b0;
      results_out++;
      progress_cycles = 0;
      if (record_results) result_cycles.push_back(edge_index + 1);
    end else if (scoreboard.size() != 0 && ready) begin
      progress_cycles++;
      if (progress_cycles > PROGRESS_LIMIT_CYCLES) fail("no result for too long");
    end
    prev_valid = (result_valid === 1'b1) && !quiet;
    prev_ready = ready;
    prev_data = result_data;

    // fill port
    fill_tvalid = 1'b0;
    fill_tuser = random_wide();
    fill_tdata = random_wide();
    if (fill_queue.size() != 0) begin
      beat = fill_queue[0];
      if (beat.at_cycle > 0 && beat.at_cycle < edge_index + 1) begin
        fail("a fill beat missed its edge");
      end
      // A marked beat waits until the query that must share its edge is
      // first in line with a credit
      if (beat.mark && !(send_queue.size() != 0 && send_queue[0].after_fill && credits > 0
                         && rst_next)) begin
        beat.at_cycle = -1;
      end
      if (beat.at_cycle == 0 || beat.at_cycle == edge_index + 1) begin
        fill_tvalid = 1'b1;
        fill_tuser = beat.user;
        fill_tdata = beat.data;
        if (fill_tready === 1'b1) begin
          void'(fill_queue.pop_front());
          fills_in++;
          fill_cycles.push_back(edge_index + 1);
          fill_mark = beat.mark;
          if (fill_sets_error(beat.user)) error_expected[FILL_TARGET] = 1'b1;
        end else if (beat.at_cycle > 0) begin
          fail("fill_tready was low at the edge of a scheduled beat");
        end
      end
    end

    // query port
    query_valid = 1'b0;
    query_data = random_wide();
    if (send_queue.size() != 0) begin
      item = send_queue[0];
      send = 1'b1;
      if (item.at_cycle != 0 && item.at_cycle < edge_index + 1) fail("a query missed its edge");
      if (item.at_cycle != 0 && item.at_cycle != edge_index + 1) send = 1'b0;
      if (item.after_fill && !fill_mark) send = 1'b0;
      if (send && !item.no_credit && (credits == 0 || !rst_next)) begin
        if (item.at_cycle != 0 || item.after_fill) fail("no credit for a scheduled query");
        send = 1'b0;
      end

      if (send) begin
        void'(send_queue.pop_front());
        query = item.query;
        query[55:48] = next_tag[7:0];
        next_tag = (next_tag + 1) % 256;
        query_valid = 1'b1;
        query_data = query;
        if (!item.no_credit) credits--;
        last_sample_cycle = edge_index + 1;

        dropped = item.expect_drop || !rst_next || !rst_at_edge;
        if (!dropped) begin
          entry.query = query;
          entry.expected = {query[55:48], query_is_valid(query) ? item.expected : NAN_DATA};
          entry.sample_cycle = edge_index + 1;
          entry.check_latency = item.check_latency;
          entry.exact_latency = item.exact_latency;
          scoreboard.push_back(entry);
          queries_in++;
          sampled_now = 1'b1;
          if (!query_is_valid(query)) error_expected[INVALID_QUERY] = 1'b1;
        end
        if (item.expect_drop && item.no_credit && rst_next && rst_at_edge) begin
          error_expected[QUEUE_OVERFLOW] = 1'b1;
        end
      end
    end

    rst_at_edge = rst_next;
  endtask

  initial begin : port_driver
    query_valid = 1'b0;
    query_data = '0;
    fill_tvalid = 1'b0;
    fill_tdata = '0;
    fill_tuser = '0;
    result_ready = 1'b0;
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      port_cycle();
    end
  end

  initial begin : watchdog
    wait (cycle >= RUN_LIMIT_CYCLES);
    fail("watchdog: the run did not finish");
    wait_reports();
    $finish;
  end

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  bit     aresetn_at_edge = 1'b1;
  bit     axi_checks_on = 1'b0;
  longint writes_accepted = 0;
  longint writes_answered = 0;
  longint reads_accepted = 0;
  longint reads_answered = 0;

  initial begin : axi_monitor
    forever begin
      @(posedge s_axi_aclk);
      #(3.0 * period_ns / 8.0);

      if (!aresetn_at_edge) begin
        axi_checks_on = 1'b1;
        writes_accepted = 0;
        writes_answered = 0;
        reads_accepted = 0;
        reads_answered = 0;
      end

      if (axi_checks_on) begin
        if (!aresetn_at_edge) begin
          if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
              || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
            fail("an AXI valid or ready output is high during a register reset");
          end
        end else begin
          if (s_axi_bvalid === 1'b1 && writes_answered >= writes_accepted) begin
            fail("s_axi_bvalid without an accepted write");
          end
          if (s_axi_rvalid === 1'b1 && reads_answered >= reads_accepted) begin
            fail("s_axi_rvalid without an accepted read");
          end
          if (s_axi_awvalid && s_axi_wvalid && (s_axi_awready !== s_axi_wready)) begin
            fail("write address and write data are not accepted in the same cycle");
          end
        end
      end

      // transfers at the next edge
      if (s_axi_aresetn === 1'b1) begin
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
          writes_accepted++;
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready) writes_answered++;
        if (s_axi_arvalid && s_axi_arready === 1'b1) reads_accepted++;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) reads_answered++;
      end
      aresetn_at_edge = (s_axi_aresetn === 1'b1);
    end
  end

  // ==========================================================================
  // AXI4-Lite driver
  // ==========================================================================

  // Each task starts at the test point of an axi_clk cycle and returns at
  // the test point of the cycle after its last transfer.
  task automatic axi_idle_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = next_random();
    s_axi_wdata = next_random();
    s_axi_wstrb = next_random();
    s_axi_araddr = next_random();
  endtask

  task automatic axi_address_phase(input bit is_write, output longint handshake);
    int waited;
    waited = 0;
    forever begin
      if (is_write && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) break;
      if (!is_write && s_axi_arready === 1'b1) break;
      next_axi_cycle();
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail("AXI address handshake timed out");
    end
    handshake = cycle + 2;
  endtask

  task automatic axi_write_response(input logic [1:0] expected_response, input logic [11:0] address);
    int waited;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      next_axi_cycle();
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail("AXI write response timed out");
    end
    if (s_axi_bresp !== expected_response) begin
      fail($sformatf("write to %03h: bresp %0d, expected %0d", address, s_axi_bresp,
                     expected_response));
    end
    next_axi_cycle();
  endtask

  // Edges of the last read: the handshake, and the edge that raised rvalid
  longint read_handshake_edge = 0;
  longint read_data_edge = 0;

  task automatic axi_read_response(input logic [1:0] expected_response, input logic [11:0] address,
                                   output logic [31:0] data);
    int waited;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      next_axi_cycle();
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail("AXI read response timed out");
    end
    read_data_edge = cycle;
    if (s_axi_rresp !== expected_response) begin
      fail($sformatf("read of %03h: rresp %0d, expected %0d", address, s_axi_rresp,
                     expected_response));
    end
    data = s_axi_rdata;
    next_axi_cycle();
  endtask

  task automatic axi_serve_write(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobes, input logic [1:0] expected_response,
                                 output longint handshake);
    next_axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    axi_address_phase(1'b1, handshake);
    if (address[11:2] == ADDRESS_CONTROL[11:2] && strobes[0]) schedule_enable(handshake, data);
    next_axi_cycle();
    axi_idle_inputs();
    axi_write_response(expected_response, address);
  endtask

  task automatic axi_serve_read(input logic [11:0] address, input logic [1:0] expected_response,
                                output logic [31:0] data, output longint handshake);
    next_axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    axi_address_phase(1'b0, handshake);
    read_handshake_edge = handshake;
    next_axi_cycle();
    axi_idle_inputs();
    axi_read_response(expected_response, address, data);
  endtask

  // The accesses run in one process, which the tasks below hand them to. The
  // simulator compiles a task into every place that calls it, and the runs
  // make several hundred accesses.
  bit          axi_request = 1'b0;
  bit          axi_request_write = 1'b0;
  logic [11:0] axi_request_address = '0;
  logic [31:0] axi_request_data = '0;
  logic [3:0]  axi_request_strobes = '0;
  logic [1:0]  axi_request_response = OKAY;
  bit          axi_request_compare = 1'b0;
  logic [31:0] axi_request_expected = '0;
  longint      axi_answer_handshake = 0;
  logic [31:0] axi_answer_data = '0;
  string       read_what = "register read";

  initial begin : axi_driver
    forever begin
      wait (axi_request);
      if (axi_request_write) begin
        axi_serve_write(axi_request_address, axi_request_data, axi_request_strobes,
                        axi_request_response, axi_answer_handshake);
      end else begin
        axi_serve_read(axi_request_address, axi_request_response, axi_answer_data,
                       axi_answer_handshake);
        if (axi_request_address[11:2] == ADDRESS_STATUS[11:2] && axi_request_response == OKAY) begin
          check_status_peak(axi_answer_data, read_what);
        end
        if (axi_request_compare && axi_answer_data !== axi_request_expected) begin
          fail($sformatf("%s: register %03h reads %08h, expected %08h", read_what,
                         axi_request_address, axi_answer_data, axi_request_expected));
        end
      end
      read_what = "register read";
      axi_request_compare = 1'b0;
      axi_request = 1'b0;
    end
  end

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes, input logic [1:0] expected_response,
                                output longint handshake);
    axi_request_write = 1'b1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobes = strobes;
    axi_request_response = expected_response;
    axi_request = 1'b1;
    wait (!axi_request);
    handshake = axi_answer_handshake;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    longint handshake;
    axi_write_full(address, data, 4'hF, address < 12'h020 ? OKAY : SLVERR, handshake);
  endtask

  task automatic axi_read_full(input logic [11:0] address, input logic [1:0] expected_response,
                               output logic [31:0] data, output longint handshake);
    axi_request_write = 1'b0;
    axi_request_address = address;
    axi_request_response = expected_response;
    axi_request = 1'b1;
    wait (!axi_request);
    data = axi_answer_data;
    handshake = axi_answer_handshake;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    longint handshake;
    axi_read_full(address, address < 12'h020 ? OKAY : SLVERR, data, handshake);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_what = what;
    axi_request_compare = 1'b1;
    axi_request_expected = expected;
    axi_read(address, data);
  endtask

  // Clears ERROR flags and keeps the bench's copy in step
  task automatic clear_errors(input logic [2:0] flags);
    axi_write(ADDRESS_ERROR, {29'd0, flags});
    error_expected &= ~flags;
  endtask

  // ==========================================================================
  // STATUS
  // ==========================================================================

  // Every STATUS read is checked here. Bits 31:13 read 0, and bits 12:9
  // read 0 except in ECO 3. The read is taken to sample STATUS after one of
  // the edges from two before its handshake to the one that raises rvalid.
  // In ECO 3 the occupancy and the peak that it returns must both be those
  // after one such edge.
  task automatic check_status_peak(input logic [31:0] data, input string what);
    int           occupancy;
    int           peak;
    bit           matched;
    string        seen;
    queue_state_t state;
    occupancy = int'(data[3:0]);
    peak = int'(data[12:9]);
    if (data[31:13] !== 19'd0) fail($sformatf("%s: STATUS reads %08h, bits 31:13 set", what, data));
    if (!ECO3) begin
      if (data[12:9] !== 4'd0) fail($sformatf("%s: STATUS reads %08h, bits 12:9 set", what, data));
      return;
    end
    if (peak < occupancy) begin
      fail($sformatf("%s: STATUS reads %08h, a queue peak of %0d below the occupancy %0d", what,
                     data, peak, occupancy));
    end
    matched = 1'b0;
    seen = "";
    for (longint at_edge = read_handshake_edge - 2; at_edge <= read_data_edge; at_edge++) begin
      state = queue_history[at_edge % HISTORY_DEPTH];
      if (state.at_edge != at_edge) fail("bench error: the queue history does not reach the read");
      seen = {seen, " ", state_range(state.occupancy_low, state.occupancy_high), "/",
              state_range(state.peak_low, state.peak_high)};
      if (occupancy >= state.occupancy_low && occupancy <= state.occupancy_high
          && peak >= state.peak_low && peak <= state.peak_high) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("%s: STATUS reads %08h, occupancy %0d and queue peak %0d, the ports give%s after edges %0d to %0d",
                     what, data, occupancy, peak, seen, read_handshake_edge - 2, read_data_edge));
    end
  endtask

  // Exact occupancy and collector entries, with the peak checked as above
  task automatic expect_status(input int occupancy, input int entries, input string what);
    logic [31:0] data;
    logic [8:0]  expected;
    expected = {5'(entries), 4'(occupancy)};
    read_what = what;
    axi_read(ADDRESS_STATUS, data);
    if (data[8:0] !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %03h in bits 8:0", what, ADDRESS_STATUS,
                     data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] data, input string what);
    read_what = what;
    axi_read(ADDRESS_STATUS, data);
  endtask

  // ==========================================================================
  // Queries and fills
  // ==========================================================================

  function automatic int pool_index(input int material, input int tile, input int index);
    index = index % POOL_DEPTH;
    if (tile == 2 && tile2_image == IMAGE_T) return POOL_T_BASE + POOL_DEPTH * material + index;
    if (material == 5 && set5_image == IMAGE_W) return POOL_W_BASE + POOL_DEPTH * tile + index;
    return POOL_DEPTH * (3 * material + tile) + index;
  endfunction

  function automatic logic [135:0] pool_entry(input int material, input int tile,
                                              input int index);
    return pools[pool_index(material, tile, index)];
  endfunction

  function automatic send_t make_send(input logic [135:0] entry);
    send_t item;
    item.query = entry[63:0];
    item.expected = entry[127:64];
    item.at_cycle = 0;
    item.no_credit = 1'b0;
    item.expect_drop = 1'b0;
    item.after_fill = 1'b0;
    item.check_latency = 1'b0;
    item.exact_latency = 0;
    return item;
  endfunction

  task automatic send_query(input int material, input int tile, input int index);
    if (tile == 2 && tile2_image == IMAGE_T && material == 5 && set5_image == IMAGE_W) begin
      fail("bench error: no pool for tile 2 of image T with set 5 of image W");
    end
    send_queue.push_back(make_send(pool_entry(material, tile, index)));
  endtask

  task automatic send_random_query(input int tile_limit, input int material_limit);
    send_query(random_below(material_limit), random_below(tile_limit), random_below(POOL_DEPTH));
  endtask

  // Invalid query of one kind: 0 material, 1 tile, 2 reserved bits
  function automatic send_t make_invalid(input int kind);
    send_t item;
    item = make_send(pools[random_below(18 * POOL_DEPTH)]);
    case (kind)
      0: item.query[39:32] = 8'd6 + 8'(random_below(250));
      1: item.query[47:40] = 8'd3 + 8'(random_below(253));
      default: item.query[63:56] = 8'd1 << random_below(8);
    endcase
    item.expected = NAN_DATA;
    return item;
  endfunction

  function automatic beat_t make_beat(input int target, input int address,
                                      input logic [127:0] data, input logic [7:0] mask);
    beat_t beat;
    beat.user = {mask, 3'(target), 8'(address)};
    beat.data = data;
    beat.at_cycle = 0;
    beat.mark = 1'b0;
    return beat;
  endfunction

  // A latent beat carries noise above bit 31, which the lanes must ignore
  task automatic fill_latent(input int image, input int bank, input int address,
                             input logic [7:0] mask);
    logic [127:0] data;
    data = random_wide();
    data[31:0] = latent_word(image, bank, address);
    fill_queue.push_back(make_beat(bank, address, data, mask));
  endtask

  task automatic fill_weight(input int image, input int address, input logic [7:0] mask);
    fill_queue.push_back(make_beat(4, address, weight_word(image, address), mask));
  endtask

  task automatic load_image(input int image);
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) fill_latent(image, bank, address, 8'hFF);
    end
    for (int address = 0; address < 256; address++) fill_weight(image, address, 8'hFF);
  endtask

  // Tile t occupies words 80t to 80t+79 of every bank
  task automatic fill_tile(input int image, input int tile);
    for (int offset = 0; offset < 80; offset++) begin
      for (int bank = 0; bank < 4; bank++) fill_latent(image, bank, 80 * tile + offset, 8'hFF);
    end
  endtask

  // Set s: weight words 40s to 40s+39, biases in words 240+2s and 241+2s of
  // every bank, and parameters in word 252+s/2 of two banks
  task automatic fill_set(input int image, input int material);
    for (int offset = 0; offset < 40; offset++) fill_weight(image, 40 * material + offset, 8'hFF);
    for (int bank = 0; bank < 4; bank++) begin
      fill_latent(image, bank, 240 + 2 * material, 8'hFF);
      fill_latent(image, bank, 241 + 2 * material, 8'hFF);
    end
    fill_latent(image, 2 * (material % 2), 252 + material / 2, 8'hFF);
    fill_latent(image, 2 * (material % 2) + 1, 252 + material / 2, 8'hFF);
  endtask

  // ==========================================================================
  // SRAM contents
  // ==========================================================================

  // Word that every lane's memory must hold after loads of the images, where
  // tile 2 and set 5 follow their current images
  function automatic logic [127:0] image_sram_word(input int target, input int address);
    int image;
    image = IMAGE_A;
    if (target == 4) begin
      if (address >= 40 * 5 && address < 40 * 6) image = set5_image;
      return weight_word(image, address);
    end
    if (address >= 160 && address < 240) image = tile2_image;
    if (address == 250 || address == 251 || (address == 254 && target >= 2)) image = set5_image;
    return 128'(latent_word(image, target, address));
  endfunction

`ifdef NTS_SRAM_CHECK
  // The SRAM models are read by hierarchical reference, which the sign-off
  // runs of the bench do not allow, so only builds with NTS_SRAM_CHECK hold
  // this part.
`define NTS_LANE_SRAMS(lane) \
      lane: begin \
        case (target) \
          0: word = 128'(dut.u_lane_``lane``.g_latent[0].u_bank.u_ram.memory[address]); \
          1: word = 128'(dut.u_lane_``lane``.g_latent[1].u_bank.u_ram.memory[address]); \
          2: word = 128'(dut.u_lane_``lane``.g_latent[2].u_bank.u_ram.memory[address]); \
          3: word = 128'(dut.u_lane_``lane``.g_latent[3].u_bank.u_ram.memory[address]); \
          default: word = dut.u_lane_``lane``.u_weight.u_ram.memory[address]; \
        endcase \
      end

  function automatic logic [127:0] sram_word(input int lane, input int target, input int address);
    logic [127:0] word;
    word = 'x;
    case (lane)
      `NTS_LANE_SRAMS(0)
      `NTS_LANE_SRAMS(1)
      `NTS_LANE_SRAMS(2)
      `NTS_LANE_SRAMS(3)
      `NTS_LANE_SRAMS(4)
      `NTS_LANE_SRAMS(5)
      `NTS_LANE_SRAMS(6)
      `NTS_LANE_SRAMS(7)
      default: ;
    endcase
    return word;
  endfunction
`undef NTS_LANE_SRAMS
`endif

  // Every word of every lane's latent banks and weight SRAM against the
  // images, once the last beat has had time to reach its SRAM. The check runs
  // in a process of its own, for the same reason as the AXI accesses.
  bit    sram_check = 1'b0;
  string sram_check_what = "";

  task automatic check_srams(input string what);
`ifdef NTS_SRAM_CHECK
    sram_check_what = what;
    sram_check = 1'b1;
    wait (!sram_check);
`endif
  endtask

`ifdef NTS_SRAM_CHECK
  initial begin : sram_checker
    int           differing;
    string        first;
    logic [127:0] seen;
    logic [127:0] expected;
    forever begin
      wait (sram_check);
      wait_cycles(8);
      differing = 0;
      first = "";
      for (int lane = 0; lane < LANES; lane++) begin
        for (int target = 0; target < 5; target++) begin
          for (int address = 0; address < 256; address++) begin
            seen = sram_word(lane, target, address);
            expected = image_sram_word(target, address);
            if (seen !== expected) begin
              if (differing == 0) begin
                first = $sformatf("lane %0d %s word %0d holds %0h, expected %0h", lane,
                                  target == 4 ? "weight SRAM" : $sformatf("latent bank %0d", target),
                                  address, seen, expected);
              end
              differing++;
            end
          end
        end
      end
      if (differing != 0) fail($sformatf("%s: %0d SRAM words differ, %s", sram_check_what, differing, first));
      sram_check = 1'b0;
    end
  end
`endif

  task automatic mark_last_beat();
    fill_queue[fill_queue.size() - 1].mark = 1'b1;
  endtask

  task automatic wait_fills();
    int waited;
    waited = 0;
    while (fill_queue.size() != 0) begin
      next_cycle();
      waited++;
      if (waited > 20000) fail("fill queue did not drain");
    end
  endtask

  // Waits until every query is answered and every credit is back
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (send_queue.size() != 0 || scoreboard.size() != 0 || fill_queue.size() != 0
           || credits != QUEUE_DEPTH) begin
      next_cycle();
      waited++;
      if (waited > 60000) begin
        fail($sformatf("block did not go idle: %0d to send, %0d outstanding, %0d credits",
                       send_queue.size(), scoreboard.size(), credits));
      end
    end
    wait_cycles(4);
    if (credits != QUEUE_DEPTH) fail("credits changed after the block went idle");
  endtask

  task automatic wait_results(input longint count);
    int waited;
    waited = 0;
    while (results_out < count) begin
      next_cycle();
      waited++;
      if (waited > 60000) fail("results did not arrive");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_begin();
    next_cycle();
    rst_n = 1'b0;
  endtask

  task automatic core_reset_end();
    next_cycle();
    rst_n = 1'b1;
  endtask

  // Holds rst_n low for exactly the given number of edges
  task automatic core_reset(input int edges);
    core_reset_begin();
    wait_cycles(edges - 1);
    core_reset_end();
  endtask

  task automatic register_reset(input int axi_edges);
    next_axi_cycle();
    s_axi_aresetn = 1'b0;
    repeat (axi_edges) next_axi_cycle();
    s_axi_aresetn = 1'b1;
  endtask

  // Waits for the 8 initial credits after a core reset
  task automatic wait_initial_credits();
    int waited;
    waited = 0;
    while (credits < QUEUE_DEPTH || cycle < reset_end + 12) begin
      next_cycle();
      waited++;
      if (waited > 200) fail($sformatf("only %0d initial credits after a core reset", credits));
    end
  endtask

  // ==========================================================================
  // Common start and end of a run
  // ==========================================================================

  int columns = 16;

  task automatic read_columns();
    logic [31:0] id;
    axi_read(ADDRESS_ID, id);
    if (id[31:8] !== 24'h4E5453) fail($sformatf("ID reads %08h", id));
    columns = int'(id[7:0]);
    if (columns != 8 && columns != 16) fail($sformatf("MAC_COLUMNS %0d in ID", columns));
`ifdef NTS_MAC_COLUMNS
    if (columns != `NTS_MAC_COLUMNS) begin
      fail($sformatf("ID gives %0d MAC columns, the build %0d", columns, `NTS_MAC_COLUMNS));
    end
`endif
    latency_bound = 28 + 640 / columns;
    $display("FIGURE mac_columns %0d", columns);
  endtask

  task automatic start_run(input bit load);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    axi_idle_inputs();
    wait_cycles(4);
    s_axi_aresetn = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_initial_credits();
    read_columns();
    if (load) begin
      load_image(IMAGE_A);
      wait_fills();
    end
  endtask

  // Counters, STATUS and ERROR against the traffic since the last core reset
  task automatic check_counters(input string what);
    expect_register(ADDRESS_QUERY_COUNT, 32'(queries_in), {what, ", QUERY_COUNT"});
    expect_register(ADDRESS_RESULT_COUNT, 32'(results_out), {what, ", RESULT_COUNT"});
    expect_register(ADDRESS_FILL_COUNT, 32'(fills_in), {what, ", FILL_COUNT"});
    expect_status(0, 0, {what, ", STATUS"});
    expect_register(ADDRESS_ERROR, {29'd0, error_expected}, {what, ", ERROR"});
  endtask

  task automatic end_run();
    wait_idle();
    check_counters("end of run");
    wait_reports();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int   total;
    int   first;
    int   steps;
    real  cycles_per_texel;
    logic [31:0] status;

    start_run(1'b1);
    total = 480;
    ready_mode = 1;
    record_results = 1'b1;
    result_cycles.delete();
    fill_cycles.delete();

    // materials alternate from one query to the next
    for (int i = 0; i < total; i++) send_query(i % 6, (i / 6) % 3, i / 18);

    wait_results(total / 2);
    read_status(status, "under load");
    if (status[3:0] > 4'd8 || status[8:4] > 5'd16) begin
      fail($sformatf("STATUS reads %08h under load", status));
    end
    wait_idle();

    // window of 8k + 1 results in steady state, clear of the ramps
    first = 48;
    steps = (total - first - 32) / 8 * 8;
    foreach (fill_cycles[i]) begin
      if (fill_cycles[i] >= result_cycles[first] && fill_cycles[i] <= result_cycles[first + steps]) begin
        fail("a fill lies in the throughput window");
      end
    end
    cycles_per_texel = real'(result_cycles[first + steps] - result_cycles[first]) / real'(steps);
    $display("FIGURE cycles_per_texel %0.3f", cycles_per_texel);
    if (cycles_per_texel > 80.0 / real'(columns) + 1.0e-9) begin
      fail($sformatf("%0.3f cycles per texel, the limit is %0.3f", cycles_per_texel,
                     80.0 / real'(columns)));
    end
    end_run();
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  task automatic run_latency();
    send_t item;

    start_run(1'b1);
    ready_mode = 1;
    for (int i = 0; i < 48; i++) begin
      if (i % 12 == 11) item = make_invalid(i % 3);
      else item = make_send(pool_entry(i % 6, i % 3, i));
      item.check_latency = 1'b1;
      send_queue.push_back(item);
      wait_idle();
      if (last_credit_cycle - last_sample_cycle > CREDIT_RETURN_BOUND) begin
        fail($sformatf("credit returned %0d cycles after its query was sampled",
                       last_credit_cycle - last_sample_cycle));
      end
      wait_cycles(i % 5);
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    clear_errors(3'b001);
    end_run();
  endtask

  // ==========================================================================
  // Run: fills
  // ==========================================================================

  // One query into an idle block, and a burst of beats that starts a given
  // number of cycles from the edge that samples it. The burst rewrites
  // words of another tile or set with their own contents.
  task automatic burst_against_query(input int target, input int offset, input int length);
    send_t  item;
    longint query_edge;
    int     address;

    query_edge = cycle + 12;
    item = make_send(pool_entry(target == 4 ? 0 : random_below(6), 0, random_below(POOL_DEPTH)));
    item.at_cycle = query_edge;
    send_queue.push_back(item);
    for (int i = 0; i < length; i++) begin
      beat_t beat;
      if (target == 4) begin
        address = 40 + random_below(160);
        beat = make_beat(4, address, weight_word(IMAGE_A, address), 8'hFF);
      end else begin
        address = 80 + random_below(80);
        beat = make_beat(target, address, {random_wide()} << 32 | 128'(latent_word(IMAGE_A, target, address)),
                         8'hFF);
      end
      beat.at_cycle = query_edge + offset + i;
      fill_queue.push_back(beat);
    end
    wait_idle();
  endtask

  // One query into an idle block, and a burst of latent beats to word 255,
  // which no query reads, that holds back one gathered row. The result must
  // be offered at the edge that the reference model gives.
  task automatic burst_against_row(input int index);
    logic [55:0] entry;
    send_t       item;
    longint      query_edge;

    entry = hold_bursts[index];
    if (entry[31:16] == 16'd0 || entry[15:0] == 16'd0) begin
      fail($sformatf("bench error: hold_bursts.hex has no line %0d", index));
    end
    query_edge = cycle + 12;
    item = make_send(pool_entry(random_below(6), random_below(2), random_below(POOL_DEPTH)));
    item.at_cycle = query_edge;
    item.exact_latency = (columns == 16) ? int'(entry[31:16]) : int'(entry[15:0]);
    send_queue.push_back(item);
    for (int i = 0; i < int'(entry[39:32]); i++) begin
      beat_t beat;
      beat = make_beat(random_below(4), 255, random_wide(), 8'hFF);
      beat.at_cycle = query_edge + longint'(entry[47:40]) + i;
      fill_queue.push_back(beat);
    end
    wait_idle();
  endtask

  task automatic run_fills();
    logic [7:0] mask;
    send_t      item;

    start_run(1'b0);

    // image A in two halves with complementary lane masks, then noise with
    // an empty mask over part of it
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        mask = 8'(random_below(254) + 1);
        fill_latent(IMAGE_A, bank, address, mask);
        fill_latent(IMAGE_A, bank, address, ~mask);
      end
    end
    for (int address = 0; address < 256; address++) begin
      mask = 8'(1 << (address % 8));
      fill_weight(IMAGE_A, address, mask);
      fill_weight(IMAGE_A, address, ~mask);
    end
    for (int address = 0; address < 80; address++) begin
      fill_queue.push_back(make_beat(address % 4, address, random_wide(), 8'h00));
    end
    for (int address = 0; address < 240; address += 3) begin
      fill_queue.push_back(make_beat(4, address, random_wide(), 8'h00));
    end
    wait_fills();
    check_srams("image in two halves, then beats with an empty lane mask");
    ready_mode = 2;
    ready_percent = 70;
    for (int i = 0; i < 144; i++) send_query(i % 6, (i / 6) % 3, i / 18 + 8);
    wait_idle();

    // tile 2 replaced under traffic on tiles 0 and 1, and a tile 2 query
    // sampled at the edge of the last beat
    ready_mode = 1;
    for (int i = 0; i < 72; i++) send_random_query(2, 6);
    fill_tile(IMAGE_T, 2);
    mark_last_beat();
    tile2_image = IMAGE_T;
    item = make_send(pool_entry(3, 2, 5));
    item.after_fill = 1'b1;
    send_queue.push_back(item);
    for (int i = 0; i < 48; i++) send_random_query(3, 5);
    wait_idle();

    // set 5 replaced under traffic on sets 0 to 4, with weight writes in
    // mid-MLP, and a set 5 query at the edge of the last beat
    for (int i = 0; i < 40; i++) send_random_query(2, 5);
    fill_set(IMAGE_W, 5);
    mark_last_beat();
    set5_image = IMAGE_W;
    item = make_send(pool_entry(5, 1, 7));
    item.after_fill = 1'b1;
    send_queue.push_back(item);
    for (int i = 0; i < 48; i++) send_query(5, random_below(2), random_below(POOL_DEPTH));
    wait_idle();

    // weight rewrites with unchanged contents while the same sets are in use
    for (int i = 0; i < 64; i++) send_random_query(2, 5);
    for (int round = 0; round < 6; round++) begin
      for (int offset = 0; offset < 16; offset++) fill_weight(IMAGE_A, 40 * (round % 5) + offset + 8 * (round / 5), 8'hFF);
    end
    wait_idle();

    // latent and weight bursts at every offset from a query
    for (int bank = 0; bank < 4; bank++) begin
      for (int offset = -6; offset <= 24; offset++) burst_against_query(bank, offset, 12);
    end
    for (int offset = -4; offset <= 40 + 640 / columns; offset += 3) burst_against_query(4, offset, 12);

    // Eight queries at each offset, so that the round-robin dispatch takes
    // one to every lane and each lane meets a burst at every row of its
    // gather, with rows of two earlier queries still in its slots.
    for (int offset = -6; offset <= 24; offset++) begin
      for (int lane = 0; lane < 8; lane++) burst_against_query(lane % 4, offset, 12);
    end

    // Bursts that hold back the coarse row or the second bias row, eight
    // times each so that every lane meets them
    for (int index = 0; index < HOLD_CASES; index++) begin
      for (int lane = 0; lane < 8; lane++) burst_against_row(index);
    end

    // tile 2 and set 5 back to image A, queried at the last beat again
    set5_image = IMAGE_A;
    fill_set(IMAGE_A, 5);
    fill_tile(IMAGE_A, 2);
    mark_last_beat();
    tile2_image = IMAGE_A;
    item = make_send(pool_entry(5, 2, 9));
    item.after_fill = 1'b1;
    send_queue.push_back(item);
    for (int i = 0; i < 36; i++) send_random_query(3, 6);
    end_run();
  endtask

  // ==========================================================================
  // Run: errors
  // ==========================================================================

  // Disables dispatch and fills the queue with 8 queries, with a STATUS read
  // that lands while the occupancy rises
  task automatic fill_queue_disabled();
    logic [31:0] data;
    wait_idle();
    axi_write(ADDRESS_CONTROL, 32'd0);
    wait_cycles(8);
    for (int i = 0; i < QUEUE_DEPTH; i++) send_random_query(3, 6);
    read_status(data, "queue filling with dispatch disabled");
    while (send_queue.size() != 0) next_cycle();
    wait_cycles(8);
    expect_status(8, 0, "queue full with dispatch disabled");
  endtask

  // Writes 1 to one ERROR flag, while that flag's event is placed so that it
  // sets the flag one edge before, at, or one edge after the clearing edge.
  // The clearing edge follows the handshake edge by one clk cycle. A fill
  // event is a bad target, an empty lane mask or both.
  task automatic clear_against_event(input int flag, input int offset,
                                     input int fill_event = FILL_BAD_TARGET,
                                     input bit check_later_clear = 1'b0);
    longint handshake;
    longint event_edge;
    send_t  item;
    beat_t  beat;
    logic [31:0] data;
    bit     expect_set;
    string  what;

    next_axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDRESS_ERROR;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'(1 << flag);
    s_axi_wstrb = 4'hF;
    axi_address_phase(1'b1, handshake);

    // The event is sampled one edge before it sets the flag
    event_edge = handshake + 1 + offset - 1;
    case (flag)
      INVALID_QUERY: begin
        item = make_invalid(offset + 1);
        item.at_cycle = event_edge;
        send_queue.push_back(item);
      end
      QUEUE_OVERFLOW: begin
        item = make_send(pools[random_below(18 * POOL_DEPTH)]);
        item.at_cycle = event_edge;
        item.no_credit = 1'b1;
        item.expect_drop = 1'b1;
        send_queue.push_back(item);
      end
      default: begin
        case (fill_event)
          FILL_EMPTY_MASK: beat = make_beat(random_below(5), random_below(256), random_wide(), 8'h00);
          FILL_BOTH: beat = make_beat(5 + random_below(3), random_below(256), random_wide(), 8'h00);
          default: beat = make_beat(5 + random_below(3), random_below(256), random_wide(), 8'hFF);
        endcase
        beat.at_cycle = event_edge;
        fill_queue.push_back(beat);
      end
    endcase

    next_axi_cycle();
    axi_idle_inputs();
    axi_write_response(OKAY, ADDRESS_ERROR);
    wait_cycles(6);

    expect_set = offset >= 0;
    what = "";
    if (flag == FILL_TARGET && fill_event == FILL_EMPTY_MASK) begin
      expect_set = expect_set && ECO2;
      what = ", empty lane mask";
    end
    if (flag == FILL_TARGET && fill_event == FILL_BOTH) what = ", bad target and empty lane mask";
    axi_read(ADDRESS_ERROR, data);
    if (data[flag] !== expect_set) begin
      fail($sformatf("ERROR bit %0d reads %0d after a clear with its event %0d cycles from the clearing edge%s",
                     flag, data[flag], offset, what));
    end
    if (expect_set) clear_errors(3'(1 << flag));
    else error_expected[flag] = 1'b0;
    if (check_later_clear) begin
      expect_register(ADDRESS_ERROR, {29'd0, error_expected},
                      $sformatf("clear after an event %0d cycles from the first clearing edge", offset));
    end
    if (flag != QUEUE_OVERFLOW) wait_idle();
  endtask

  task automatic run_errors();
    send_t item;
    logic [31:0] data;
    longint count_before;

    start_run(1'b1);
    ready_mode = 2;
    ready_percent = 80;

    // invalid queries of every field among valid ones
    for (int i = 0; i < 60; i++) begin
      if (i % 4 == 1) send_queue.push_back(make_invalid((i / 4) % 3));
      else send_random_query(3, 6);
    end
    item = make_send(pools[0]);
    item.query[39:32] = 8'd6;
    send_queue.push_back(item);
    item = make_send(pools[0]);
    item.query[47:40] = 8'd3;
    send_queue.push_back(item);
    item = make_send(pools[POOL_DEPTH * 17]);
    item.query[63:56] = 8'h80;
    send_queue.push_back(item);
    wait_idle();
    expect_register(ADDRESS_ERROR, 32'd1, "after invalid queries");
    clear_errors(3'b001);
    expect_register(ADDRESS_ERROR, 32'd0, "after clearing INVALID_QUERY");

    // invalid fill targets write nothing
    for (int i = 0; i < 32; i++) begin
      fill_queue.push_back(make_beat(5 + i % 3, (i * 37) % 256, random_wide(), 8'hFF));
    end
    for (int i = 0; i < 48; i++) send_random_query(3, 6);
    wait_idle();
    expect_register(ADDRESS_ERROR, 32'd4, "after invalid fill targets");
    clear_errors(3'b100);

    // queue overflow from a sender that breaks the credit rule
    fill_queue_disabled();
    count_before = queries_in;
    item = make_send(pools[7]);
    item.no_credit = 1'b1;
    item.expect_drop = 1'b1;
    send_queue.push_back(item);
    wait_cycles(6);
    expect_register(ADDRESS_ERROR, 32'd2, "after an overflow");
    expect_register(ADDRESS_QUERY_COUNT, 32'(count_before), "dropped query counted");
    expect_status(8, 0, "queue after an overflow");
    axi_write(ADDRESS_CONTROL, 32'd1);
    wait_idle();
    clear_errors(3'b010);

    // a clear at the edge of a new event keeps the flag, and a clear after
    // the event removes it
    for (int offset = -1; offset <= 1; offset++) clear_against_event(INVALID_QUERY, offset);
    for (int offset = -1; offset <= 1; offset++) clear_against_event(FILL_TARGET, offset);
    fill_queue_disabled();
    for (int offset = -1; offset <= 1; offset++) clear_against_event(QUEUE_OVERFLOW, offset);
    axi_write(ADDRESS_CONTROL, 32'd1);
    wait_idle();

    // flags stay until cleared, and each clears alone
    fill_queue.push_back(make_beat(7, 3, random_wide(), 8'hFF));
    send_queue.push_back(make_invalid(2));
    wait_idle();
    expect_register(ADDRESS_ERROR, 32'd5, "two flags set");
    axi_write(ADDRESS_ERROR, 32'h0000_0002);
    expect_register(ADDRESS_ERROR, 32'd5, "clearing a flag that is not set");
    clear_errors(3'b001);
    expect_register(ADDRESS_ERROR, 32'd4, "one of two flags cleared");
    clear_errors(3'b100);

    // ERROR read in the same cycle as its clear returns the old value
    send_queue.push_back(make_invalid(0));
    wait_idle();
    axi_write_read_same(ADDRESS_ERROR, 32'h0000_0007, 32'd1, data);
    error_expected = 3'b000;
    expect_register(ADDRESS_ERROR, 32'd0, "after a clear with a read in the same cycle");

    // empty lane masks on every valid target write nothing and count; only
    // ECO 2 flags them
    count_before = fills_in;
    for (int i = 0; i < 40; i++) begin
      fill_queue.push_back(make_beat(i % 5, (i % 5 == 4) ? random_below(240) : random_below(255),
                                     random_wide(), 8'h00));
    end
    for (int i = 0; i < 48; i++) send_random_query(3, 6);
    wait_idle();
    check_srams("after empty lane masks");
    expect_register(ADDRESS_FILL_COUNT, 32'(count_before + 40), "after empty lane masks");
    expect_register(ADDRESS_ERROR, ECO2 ? 32'd4 : 32'd0, "after empty lane masks");
    clear_errors(3'b100);
    expect_register(ADDRESS_ERROR, 32'd0, "after clearing FILL_TARGET");

    // an empty mask, or an empty mask with a bad target, against a clear
    for (int offset = -1; offset <= 1; offset++) begin
      clear_against_event(FILL_TARGET, offset, FILL_EMPTY_MASK, 1'b1);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      clear_against_event(FILL_TARGET, offset, FILL_BOTH, 1'b1);
    end
    expect_register(ADDRESS_FILL_COUNT, 32'(count_before + 46), "after clears against fill events");
    check_srams("after clears against fill events");
    end_run();
  endtask

  // Write and read presented together: both must be accepted at one edge,
  // and the read returns the value before the write
  task automatic axi_write_read_same(input logic [11:0] address, input logic [31:0] write_data,
                                     input logic [31:0] old_value, output logic [31:0] read_data);
    int waited;
    longint write_edge;
    longint read_edge;
    next_axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    write_edge = 0;
    read_edge = 0;
    waited = 0;
    while (write_edge == 0 || read_edge == 0) begin
      if (write_edge == 0 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) write_edge = cycle + 2;
      if (read_edge == 0 && s_axi_arready === 1'b1) read_edge = cycle + 2;
      next_axi_cycle();
      if (write_edge != 0 && write_edge <= cycle) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_edge != 0 && read_edge <= cycle) s_axi_arvalid = 1'b0;
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail("write and read in one cycle timed out");
    end
    axi_idle_inputs();
    if (address[11:2] == ADDRESS_CONTROL[11:2]) schedule_enable(write_edge, write_data);
    if (write_edge != read_edge) begin
      fail($sformatf("a write and a read presented together were accepted %0d cycles apart",
                     write_edge - read_edge));
    end
    fork
      axi_write_response(OKAY, address);
      axi_read_response(OKAY, address, read_data);
    join
    if (read_data !== old_value) begin
      fail($sformatf("read in the cycle of a write to %03h returned %08h, expected the old %08h",
                     address, read_data, old_value));
    end
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic stall_count_rate(input int rate, input string what);
    logic [31:0] first;
    logic [31:0] second;
    longint first_edge;
    longint second_edge;
    axi_read_full(ADDRESS_STALL_COUNT, OKAY, first, first_edge);
    repeat (10) next_axi_cycle();
    axi_read_full(ADDRESS_STALL_COUNT, OKAY, second, second_edge);
    if (second - first != 32'(rate * (second_edge - first_edge))) begin
      fail($sformatf("%s: STALL_COUNT rose by %0d over %0d cycles", what, second - first,
                     second_edge - first_edge));
    end
  endtask

  task automatic run_backpressure();
    int quiet_cycles;
    logic [31:0] status;

    start_run(1'b1);

    // result_ready low until every buffer is full
    ready_mode = 0;
    for (int i = 0; i < 64; i++) send_query(i % 6, i % 3, i);
    quiet_cycles = 0;
    while (quiet_cycles < 200) begin
      next_cycle();
      quiet_cycles = (credits == 0 && cycle - last_sample_cycle > 2) ? quiet_cycles + 1 : 0;
      if (cycle > RUN_LIMIT_CYCLES / 2) fail("credits did not stop");
    end
    if (results_out != 0) fail("results transferred with result_ready low");
    expect_status(QUEUE_DEPTH, COLLECTOR_DEPTH, "every buffer full");
    expect_register(ADDRESS_QUERY_COUNT, 32'(queries_in), "every buffer full");
    stall_count_rate(1, "every buffer full");
    if (result_valid !== 1'b1) fail("no result offered with every buffer full");

    // released: nothing lost, order kept, credits resume
    ready_mode = 1;
    wait_idle();

    // ready toggling at random, and single-cycle pulses
    ready_mode = 2;
    ready_percent = 35;
    for (int i = 0; i < 120; i++) send_random_query(3, 6);
    wait_idle();
    ready_mode = 0;
    for (int i = 0; i < 40; i++) send_random_query(3, 6);
    for (int i = 0; i < 40; i++) begin
      while (result_valid !== 1'b1) next_cycle();
      wait_cycles(random_below(4));
      ready_mode = 1;
      next_cycle();
      ready_mode = 0;
    end
    ready_mode = 1;
    read_status(status, "after single-cycle ready pulses");
    end_run();
  endtask

  // ==========================================================================
  // Run: enable
  // ==========================================================================

  // Waits until the result port, the collector and the queue are full and
  // the sender has no credit left
  task automatic wait_buffers_full();
    int quiet_cycles;
    quiet_cycles = 0;
    while (quiet_cycles < 200) begin
      next_cycle();
      quiet_cycles = (credits == 0 && cycle - last_sample_cycle > 2) ? quiet_cycles + 1 : 0;
      if (cycle > RUN_LIMIT_CYCLES / 2) fail("credits did not stop");
    end
    expect_status(QUEUE_DEPTH, COLLECTOR_DEPTH, "every buffer full");
  endtask

  task automatic run_enable();
    longint held_results;
    logic [31:0] data;
    logic [31:0] first_count;
    logic [31:0] second_count;
    longint first_edge;
    longint second_edge;
    longint off_edge;
    longint on_edge;
    longint disabled_cycles;
    longint expected_count;
    longint fills_before;
    longint first_sample;
    logic [15:0] occupancies_read;
    int     taken;
    longint first_model;
    longint second_model;
    longint first_gaps;
    longint second_gaps;

    start_run(1'b1);
    ready_mode = 1;
    for (int i = 0; i < 360; i++) send_query(i % 6, (i / 6) % 3, i / 18);
    wait_results(60);

    // dispatch stopped in mid-traffic: what was dispatched completes
    axi_write(ADDRESS_CONTROL, 32'd0);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after clearing ENABLE");
    wait_cycles(300);
    held_results = results_out;
    wait_cycles(200);
    if (results_out != held_results) fail("results kept coming with ENABLE clear");
    if (results_out != queries_in - QUEUE_DEPTH) begin
      fail($sformatf("%0d results for %0d queries with 8 held in the queue", results_out,
                     queries_in));
    end
    expect_status(8, 0, "queue held with ENABLE clear");
    stall_count_rate(disabled_stall_rate(), "queue held with ENABLE clear");

    // resumed: the dispatcher sees ENABLE from the cycle after the
    // handshake edge, so no credit comes back before the edge after that
    credit_cycles.delete();
    record_credits = 1'b1;
    axi_write_full(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, on_edge);
    wait_results(held_results + 40);
    record_credits = 1'b0;
    if (credit_cycles.size() == 0) fail("no credit after setting ENABLE");
    else if (credit_cycles[0] < on_edge + 2 || credit_cycles[0] > on_edge + 4) begin
      fail($sformatf("first credit %0d cycles after the handshake edge that set ENABLE",
                     credit_cycles[0] - on_edge));
    end

    // cleared and set again at once, then cleared through a byte strobe
    axi_write(ADDRESS_CONTROL, 32'd0);
    axi_write(ADDRESS_CONTROL, 32'd1);
    wait_results(results_out + 30);
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    wait_cycles(120);
    axi_read(ADDRESS_CONTROL, data);
    if (data !== 32'd0) fail($sformatf("CONTROL reads %08h after writing FFFFFFFE", data));
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after writing FFFFFFFF");

    // STALL_COUNT while ENABLE toggles, with every buffer full so that no
    // query can leave, and fills to unused words going on. ECO 2 leaves out
    // the cycles from H + 1 of a write of 0 to H of the next write of 1. The
    // first round sets ENABLE again at once.
    wait_idle();
    ready_mode = 0;
    for (int i = 0; i < 64; i++) send_random_query(3, 6);
    wait_buffers_full();
    stall_count_rate(1, "every buffer full with ENABLE set");
    fills_before = fills_in;
    for (int i = 0; i < 400; i++) begin
      if (i % 5 == 4) fill_queue.push_back(make_beat(4, 240 + random_below(16), random_wide(), 8'hFF));
      else fill_queue.push_back(make_beat(i % 5, 255, random_wide(), 8'(next_random()) | 8'h01));
    end
    disabled_cycles = 0;
    axi_read_full(ADDRESS_STALL_COUNT, OKAY, first_count, first_edge);
    for (int round = 0; round < 3; round++) begin
      axi_write_full(ADDRESS_CONTROL, 32'd0, 4'hF, OKAY, off_edge);
      case (round)
        0: ;
        1: stall_count_rate(disabled_stall_rate(), "every buffer full with ENABLE clear");
        default: wait_cycles(13 * random_below(5));
      endcase
      axi_write_full(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, on_edge);
      disabled_cycles += on_edge - off_edge;
      wait_cycles(random_below(30));
    end
    wait_cycles(8);
    axi_read_full(ADDRESS_STALL_COUNT, OKAY, second_count, second_edge);
    if (fill_queue.size() == 0 || fills_in == fills_before) begin
      fail("bench error: the fills did not cover the STALL_COUNT window");
    end
    expected_count = (second_edge - first_edge) - (ECO2 ? disabled_cycles : 0);
    if (second_count - first_count != 32'(expected_count)) begin
      fail($sformatf("STALL_COUNT rose by %0d over %0d cycles with ENABLE clear for %0d of them, expected %0d",
                     second_count - first_count, second_edge - first_edge, disabled_cycles,
                     expected_count));
    end
    expect_status(QUEUE_DEPTH, COLLECTOR_DEPTH, "every buffer full after ENABLE toggled");

    // reads while the queue drains behind a result port that is ready in a
    // quarter of the cycles
    send_queue.delete();
    ready_mode = 2;
    ready_percent = 25;
    occupancies_read = '0;
    for (int read = 0; read < 200; read++) begin
      read_status(data, "queue draining");
      occupancies_read[data[3:0]] = 1'b1;
      if (data[3:0] == 4'd0) break;
    end
    if ($countones(occupancies_read[7:1]) < 3) begin
      fail($sformatf("bench error: the reads found only the occupancies %09b of the drain",
                     occupancies_read));
    end
    ready_mode = 1;
    wait_idle();

    // Queries held only by ENABLE clear, then released into free lanes:
    // the queue holds them up to cycle H of the write of 1 and one leaves in
    // each cycle after it, so ECO 2 counts no stall at all. The other
    // revisions count from the cycle after the first query is sampled, or
    // from that cycle itself if its bypass counts as holding it.
    axi_read_full(ADDRESS_STALL_COUNT, OKAY, first_count, first_edge);
    axi_write_full(ADDRESS_CONTROL, 32'd0, 4'hF, OKAY, off_edge);
    wait_cycles(4);
    send_random_query(3, 6);
    while (send_queue.size() != 0) next_cycle();
    first_sample = last_sample_cycle;
    for (int i = 1; i < QUEUE_DEPTH; i++) send_random_query(3, 6);
    while (send_queue.size() != 0) next_cycle();
    wait_cycles(random_below(20));
    axi_write_full(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, on_edge);
    wait_idle();
    axi_read_full(ADDRESS_STALL_COUNT, OKAY, second_count, second_edge);
    expected_count = ECO2 ? 0 : on_edge - first_sample;
    if (second_count - first_count < 32'(expected_count)
        || second_count - first_count > 32'(expected_count + (ECO2 ? 0 : 1))) begin
      fail($sformatf("STALL_COUNT rose by %0d for 8 queries held from edge %0d until ENABLE was set at edge %0d",
                     second_count - first_count, first_sample, on_edge));
    end

    // The last query leaves in the cycle that starts at the handshake edge H
    // of a write of 0, so the last credit is high in cycle H + 1. Queries
    // are held first, so that one leaves in every cycle from the write of 1
    // just before, and fewer than 16 have left by H, so that a lane slot
    // and a collector entry are free.
    wait_idle();
    axi_write(ADDRESS_CONTROL, 32'd0);
    for (int i = 0; i < 3 * QUEUE_DEPTH; i++) send_random_query(3, 6);
    while (credits != 0 || cycle - last_sample_cycle < 4) next_cycle();
    credit_cycles.delete();
    record_credits = 1'b1;
    axi_write_full(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, on_edge);
    axi_write_full(ADDRESS_CONTROL, 32'd0, 4'hF, OKAY, off_edge);
    wait_cycles(60);
    record_credits = 1'b0;
    taken = 0;
    foreach (credit_cycles[i]) begin
      if (credit_cycles[i] <= off_edge) taken++;
    end
    if (taken == 0 || taken >= LANES * LANE_SLOTS || occupancy_at(off_edge) < 1) begin
      fail($sformatf("bench error: %0d queries left before the write of 0, occupancy %0d at its edge",
                     taken, occupancy_at(off_edge)));
    end
    if (credit_cycles.size() == 0 || credit_cycles[credit_cycles.size() - 1] != off_edge + 1) begin
      fail($sformatf("last credit %0d cycles after the handshake edge that cleared ENABLE, expected 1",
                     credit_cycles.size() == 0 ? 0 : credit_cycles[credit_cycles.size() - 1] - off_edge));
    end
    for (longint edge_index = credit_cycles[0]; edge_index <= off_edge + 1; edge_index++) begin
      if (!(edge_index inside {credit_cycles})) begin
        fail($sformatf("no credit %0d cycles after the handshake edge that set ENABLE, with queries held",
                       edge_index - on_edge));
        break;
      end
    end
    axi_write(ADDRESS_CONTROL, 32'd1);
    wait_idle();

    // STALL_COUNT across each end of a disabled period on its own, read
    // where it stands still: from an idle block to ENABLE cleared over a
    // stalled queue, then from ENABLE set over the stalled queue to the idle
    // block. The ports give the count from the occupancy, the credits and
    // ENABLE as the dispatcher sees it.
    if (ECO2) begin
      stall_snapshot(first_count, first_model, first_gaps, "idle block");
      ready_mode = 0;
      for (int i = 0; i < 64; i++) send_random_query(3, 6);
      wait_buffers_full();
      send_queue.delete();
      axi_write_full(ADDRESS_CONTROL, 32'd0, 4'hF, OKAY, off_edge);
      stall_snapshot(second_count, second_model, second_gaps, "ENABLE clear");
      if (second_gaps != first_gaps) fail("bench error: the ports do not give the stall cycles");
      if (second_count - first_count != 32'(second_model - first_model)) begin
        fail($sformatf("STALL_COUNT rose by %0d up to ENABLE cleared over a stalled queue at edge %0d, the ports give %0d",
                       second_count - first_count, off_edge, second_model - first_model));
      end
      axi_write_full(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, on_edge);
      wait_cycles(24);
      ready_mode = 1;
      wait_idle();
      stall_snapshot(first_count, first_model, first_gaps, "idle block");
      if (second_gaps != first_gaps) fail("bench error: the ports do not give the stall cycles");
      if (first_count - second_count != 32'(first_model - second_model)) begin
        fail($sformatf("STALL_COUNT rose by %0d from ENABLE set over a stalled queue at edge %0d, the ports give %0d",
                       first_count - second_count, on_edge, first_model - second_model));
      end
    end
    end_run();
  endtask

  // STALL_COUNT where it stands still, with the count that the ports give
  task automatic stall_snapshot(output logic [31:0] count, output longint stalls, output longint gaps,
                                input string what);
    longint stalls_before;
    stalls_before = model_stalls;
    wait_cycles(16);
    axi_read(ADDRESS_STALL_COUNT, count);
    stalls = model_stalls;
    gaps = model_stall_gaps;
    if (stalls != stalls_before) fail($sformatf("bench error: STALL_COUNT read while it moves, %s", what));
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic run_core_reset();
    send_t       item;
    logic [31:0] data;
    longint      handshake;
    longint      rise_start;
    logic [15:0] maxima_read;

    start_run(1'b1);
    ready_mode = 2;
    ready_percent = 60;

    // rst_n alone at its minimum width in mid-traffic, while tile 2 is
    // rewritten, with invalid queries in every cycle around the reset
    for (int i = 0; i < 400; i++) send_random_query(2, 6);
    fill_tile(IMAGE_T, 2);
    wait_cycles(150);
    // one invalid query at every edge from the first that samples rst_n low
    // to the first that samples it high
    for (int i = 8; i >= 0; i--) begin
      item = make_invalid(i % 3);
      item.no_credit = 1'b1;
      item.expect_drop = 1'b1;
      item.at_cycle = cycle + 2 + i;
      send_queue.push_front(item);
    end
    next_cycle();
    rst_n = 1'b0;
    if (fill_queue.size() < 40) fail("bench error: the refill ended before the reset");

    // ID and CONTROL complete during the reset, a clk register after it
    fork
      begin
        axi_read_full(ADDRESS_ID, OKAY, data, handshake);
        if (data[31:8] !== 24'h4E5453) fail("ID read during a core reset");
        axi_read_full(ADDRESS_QUERY_COUNT, OKAY, data, handshake);
        if (handshake <= reset_end || core_in_reset()) begin
          fail($sformatf("QUERY_COUNT read accepted at edge %0d, during a core reset", handshake));
        end
        if (data > 32'(queries_in)) fail($sformatf("QUERY_COUNT %0d read after a core reset", data));
      end
      begin
        wait_cycles(8);
        rst_n = 1'b1;
      end
    join
    tile2_image = IMAGE_T;
    wait_idle();
    expect_register(ADDRESS_ERROR, 32'd0, "after queries sent during a core reset");

    // tile 2 must hold the beats accepted as the reset began and the first
    // beat after it, and its pools read every word of it
    for (int i = 0; i < 6 * POOL_DEPTH; i++) send_query(i % 6, 2, i / 6);
    wait_idle();
    check_counters("after the first core reset");

    // a longer reset with the result port stalled, and a read of CONTROL
    // that completes inside it
    ready_mode = 0;
    for (int i = 0; i < 60; i++) send_random_query(3, 6);
    wait_cycles(200);
    next_cycle();
    rst_n = 1'b0;
    fork
      begin
        axi_read_full(ADDRESS_CONTROL, OKAY, data, handshake);
        if (data !== 32'd1) fail("CONTROL read during a core reset");
        axi_write_full(ADDRESS_CONTROL, 32'd1, 4'hF, OKAY, handshake);
        axi_read_full(ADDRESS_ID, OKAY, data, handshake);
        if (data[31:8] !== 24'h4E5453) fail("ID read during a core reset");
        if (!core_in_reset()) fail("CONTROL and ID accesses did not complete during a core reset");
        axi_write_full(ADDRESS_ERROR, 32'd7, 4'hF, OKAY, handshake);
        if (handshake <= reset_end || core_in_reset()) fail("ERROR write accepted during a core reset");
      end
      begin
        wait_cycles(29);
        send_queue.delete();
        rst_n = 1'b1;
      end
    join
    ready_mode = 1;
    for (int i = 0; i < 40; i++) send_random_query(3, 6);
    wait_idle();

    // a fill beat waiting at the release is accepted in the first cycle
    // that fill_tready is high
    core_reset_begin();
    wait_cycles(3);
    fill_tile(IMAGE_A, 2);
    tile2_image = IMAGE_A;
    wait_cycles(4);
    core_reset_end();

    // a register read in the first axi_clk cycle after the reset
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDRESS_RESULT_COUNT;
    axi_address_phase(1'b0, handshake);
    next_axi_cycle();
    axi_idle_inputs();
    axi_read_response(OKAY, ADDRESS_RESULT_COUNT, data);
    if (data !== 32'd0) fail($sformatf("RESULT_COUNT reads %0d after a core reset", data));
    wait_fills();

    // the tile 2 pool of every material covers every grid cell of the tile
    for (int i = 0; i < 6 * POOL_DEPTH; i++) send_query(i % 6, 2, i / 6);
    wait_idle();

    // resets at random points of random traffic, with fills that rewrite
    // tile 1 with its own contents
    ready_mode = 2;
    ready_percent = 85;
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < 40; i++) send_random_query(3, 6);
      if (round % 3 == 0) fill_tile(IMAGE_A, 1);
      wait_cycles(30 + random_below(200));
      core_reset(8 + random_below(5));
      wait_cycles(random_below(60));
    end
    ready_mode = 1;
    wait_idle();
    check_counters("after repeated core resets");

    // A core reset in the middle of a burst into a queue that ENABLE clear
    // holds. The peak restarts from 0 with the occupancy. In the second
    // round the rest of the burst goes out on the initial credits and is
    // held too.
    axi_write(ADDRESS_CONTROL, 32'd0);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) send_random_query(3, 6);
      while (queries_in < 4 + round) next_cycle();
      core_reset_begin();
      if (round == 0) send_queue.delete();
      wait_cycles(8);
      core_reset_end();
      if (round == 0) wait_initial_credits();
      while (send_queue.size() != 0 || cycle < reset_end + 16) next_cycle();
      wait_cycles(4);
      if (round == 1 && (queries_in < 2 || queries_in > 4)) begin
        fail($sformatf("bench error: %0d queries sent after the reset in a burst", queries_in));
      end
      expect_status(int'(queries_in), 0, $sformatf("after a core reset in the middle of a burst, round %0d", round));
    end
    axi_write(ADDRESS_CONTROL, 32'd1);
    wait_idle();
    expect_status(0, 0, "queue drained after a core reset in a burst");

    // New maxima from 1 to 8. Each trial starts from a core reset with
    // dispatch disabled, so that the occupancy rises by one at each of eight
    // edges and every edge of the rise is a new maximum. The read lands one
    // edge later in the rise from trial to trial, and the occupancy that it
    // returns tells the edge.
    axi_write(ADDRESS_CONTROL, 32'd0);
    maxima_read = '0;
    for (int trial = 0; trial < 12; trial++) begin
      core_reset(8);
      wait_initial_credits();
      next_axi_cycle();
      rise_start = cycle + 12 - trial;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        item = make_send(pool_entry(random_below(6), random_below(3), random_below(POOL_DEPTH)));
        item.at_cycle = rise_start + i;
        send_queue.push_back(item);
      end
      repeat (3) next_axi_cycle();
      read_status(data, $sformatf("occupancy rising from a core reset, trial %0d", trial));
      maxima_read[data[3:0]] = 1'b1;
      while (send_queue.size() != 0) next_cycle();
    end
    if (maxima_read[8:1] !== 8'hFF) begin
      fail($sformatf("bench error: the reads found the occupancies %09b of a rise", maxima_read));
    end
    axi_write(ADDRESS_CONTROL, 32'd1);
    end_run();
  endtask

  // ==========================================================================
  // Run: register reset
  // ==========================================================================

  task automatic run_axi_reset();
    logic [31:0] data;
    longint      held_results;
    longint      handshake;
    longint      credit_count;

    start_run(1'b1);
    ready_mode = 2;
    ready_percent = 75;
    for (int i = 0; i < 600; i++) send_random_query(3, 6);
    wait_results(40);

    // s_axi_aresetn alone for one axi_clk cycle while a write response is
    // held, then a read in the first cycle after it
    next_axi_cycle();
    s_axi_bready = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDRESS_CONTROL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'hF;
    axi_address_phase(1'b1, handshake);
    next_axi_cycle();
    axi_idle_inputs();
    while (s_axi_bvalid !== 1'b1) next_axi_cycle();
    s_axi_aresetn = 1'b0;
    next_axi_cycle();
    s_axi_aresetn = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDRESS_ID;
    axi_address_phase(1'b0, handshake);
    next_axi_cycle();
    axi_idle_inputs();
    axi_read_response(OKAY, ADDRESS_ID, data);
    if (data[31:8] !== 24'h4E5453) fail("ID read after a register reset");
    if (s_axi_bvalid !== 1'b0) fail("write response kept across a register reset");

    // the flags live in the core domain and survive a register reset, also
    // after an odd number of writes to ERROR
    fill_queue.push_back(make_beat(5, 9, random_wide(), 8'hFF));
    send_queue.push_front(make_invalid(0));
    wait_results(results_out + 30);
    expect_register(ADDRESS_ERROR, 32'd5, "flags before a register reset");
    for (int writes = 1; writes <= 2; writes++) begin
      repeat (writes) begin
        clear_errors(3'b001);
        send_queue.push_front(make_invalid(writes));
        wait_results(results_out + 20);
      end
      register_reset(writes);
      expect_register(ADDRESS_ERROR, 32'd5, "flags after a register reset");
    end
    axi_write_full(ADDRESS_ERROR, 32'd7, 4'h0, OKAY, handshake);
    axi_write_full(ADDRESS_ERROR, 32'd7, 4'hE, OKAY, handshake);
    register_reset(1);
    expect_register(ADDRESS_ERROR, 32'd5, "flags after writes without byte 0");
    clear_errors(3'b101);

    // CONTROL returns to 1 and releases a held queue
    axi_write(ADDRESS_CONTROL, 32'd0);
    wait_cycles(200);
    held_results = results_out;
    register_reset(1);
    wait_results(held_results + 20);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after a register reset");

    // queries keep flowing through a long register reset, and a write in
    // the first cycle after it
    held_results = results_out;
    credit_count = last_credit_cycle;
    next_axi_cycle();
    s_axi_aresetn = 1'b0;
    repeat (100) next_axi_cycle();
    if (results_out < held_results + 100 * columns / 80) fail("results stopped during a register reset");
    if (last_credit_cycle == credit_count) fail("credits stopped during a register reset");
    s_axi_aresetn = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDRESS_CONTROL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd1;
    s_axi_wstrb = 4'hF;
    axi_address_phase(1'b1, handshake);
    next_axi_cycle();
    axi_idle_inputs();
    axi_write_response(OKAY, ADDRESS_CONTROL);
    wait_idle();
    check_counters("after register resets");

    // both resets together, then a query on the first credit
    ready_mode = 1;
    for (int i = 0; i < 30; i++) send_random_query(3, 6);
    wait_results(results_out + 10);
    fork
      core_reset(8);
      register_reset(3);
    join
    end_run();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] data;
    longint      handshake;
    logic [11:0] address;

    start_run(1'b0);

    // reset values
    expect_register(ADDRESS_CONTROL, 32'd1, "reset value");
    expect_status(0, 0, "reset value");
    expect_register(ADDRESS_ERROR, 32'd0, "reset value");
    expect_register(ADDRESS_QUERY_COUNT, 32'd0, "reset value");
    expect_register(ADDRESS_RESULT_COUNT, 32'd0, "reset value");
    expect_register(ADDRESS_FILL_COUNT, 32'd0, "reset value");
    expect_register(ADDRESS_STALL_COUNT, 32'd0, "reset value");
    expect_register(ADDRESS_ID, {24'h4E5453, 8'(columns)}, "ID");

    // address bits 1:0 are ignored
    expect_register(ADDRESS_ID | 12'h3, {24'h4E5453, 8'(columns)}, "ID at byte 3");
    expect_register(ADDRESS_CONTROL | 12'h1, 32'd1, "CONTROL at byte 1");
    axi_write(ADDRESS_CONTROL | 12'h2, 32'd0);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL written at byte 2");
    axi_write(ADDRESS_CONTROL | 12'h3, 32'd1);

    // unmapped addresses answer SLVERR, read 0 and change nothing
    for (int i = 0; i < 12; i++) begin
      case (i)
        0: address = 12'h020;
        1: address = 12'h024;
        2: address = 12'h03C;
        3: address = 12'h040;
        4: address = 12'h080;
        5: address = 12'h100;
        6: address = 12'h200;
        7: address = 12'h400;
        8: address = 12'h800;
        9: address = 12'hFFC;
        10: address = 12'h804;
        default: address = 12'h00C | 12'h800;
      endcase
      axi_read_full(address, SLVERR, data, handshake);
      if (data !== 32'd0) fail($sformatf("unmapped %03h reads %08h", address, data));
      axi_write_full(address, 32'h0, 4'hF, SLVERR, handshake);
    end
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after unmapped writes");

    // read-only registers ignore writes
    axi_write(ADDRESS_ID, 32'h0);
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    axi_write(ADDRESS_QUERY_COUNT, 32'h1234_5678);
    axi_write(ADDRESS_RESULT_COUNT, 32'h1234_5678);
    axi_write(ADDRESS_FILL_COUNT, 32'h1234_5678);
    axi_write(ADDRESS_STALL_COUNT, 32'h1234_5678);
    expect_register(ADDRESS_ID, {24'h4E5453, 8'(columns)}, "ID after a write");
    expect_status(0, 0, "STATUS after a write");
    expect_register(ADDRESS_QUERY_COUNT, 32'd0, "QUERY_COUNT after a write");
    expect_register(ADDRESS_RESULT_COUNT, 32'd0, "RESULT_COUNT after a write");
    expect_register(ADDRESS_FILL_COUNT, 32'd0, "FILL_COUNT after a write");
    expect_register(ADDRESS_STALL_COUNT, 32'd0, "STALL_COUNT after a write");

    // write strobes
    axi_write_full(ADDRESS_CONTROL, 32'd0, 4'h0, OKAY, handshake);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after a write without strobes");
    axi_write_full(ADDRESS_CONTROL, 32'd0, 4'hE, OKAY, handshake);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after a write without byte 0");
    axi_write_full(ADDRESS_CONTROL, 32'hFFFF_FF00, 4'h1, OKAY, handshake);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after a write of byte 0");
    axi_write_full(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY, handshake);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after writing ones");

    // a read and a write of one register in the same cycle
    axi_write_read_same(ADDRESS_CONTROL, 32'd0, 32'd1, data);
    expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after a write with a read");
    axi_write_read_same(ADDRESS_CONTROL, 32'd1, 32'd0, data);
    expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL after a write with a read");

    // image through the fill port, counted beat by beat
    load_image(IMAGE_A);
    fill_queue.push_back(make_beat(0, 7, random_wide(), 8'h00));
    fill_queue.push_back(make_beat(6, 7, random_wide(), 8'hFF));
    wait_fills();
    check_srams("after the image, an empty lane mask and an invalid target");
    expect_register(ADDRESS_FILL_COUNT, 32'd1282, "after the image");
    expect_register(ADDRESS_ERROR, 32'd4, "after an invalid target");
    send_queue.push_back(make_invalid(1));
    wait_idle();
    axi_write_full(ADDRESS_ERROR, 32'd7, 4'h0, OKAY, handshake);
    expect_register(ADDRESS_ERROR, 32'd5, "after a clear without strobes");
    axi_write_full(ADDRESS_ERROR, 32'd7, 4'hE, OKAY, handshake);
    expect_register(ADDRESS_ERROR, 32'd5, "after a clear without byte 0");
    clear_errors(3'b101);

    // STATUS and STALL_COUNT with dispatch disabled
    axi_write(ADDRESS_CONTROL, 32'd0);
    wait_cycles(8);
    stall_count_rate(0, "empty queue");
    for (int i = 0; i < 3; i++) send_random_query(3, 6);
    wait_cycles(12);
    expect_status(3, 0, "3 queries held");
    expect_register(ADDRESS_QUERY_COUNT, 32'(queries_in), "3 queries held");
    stall_count_rate(disabled_stall_rate(), "3 queries held");
    for (int i = 0; i < 5; i++) send_random_query(3, 6);
    wait_cycles(12);
    expect_status(8, 0, "8 queries held");
    ready_mode = 0;
    axi_write(ADDRESS_CONTROL, 32'd1);
    wait_cycles(150);
    // an entry whose result has reached the output registers may count as
    // free, so up to two of the eight can be missing from STATUS
    read_status(data, "8 results held");
    if (data[3:0] !== 4'd0 || data[8:4] < 5'd6 || data[8:4] > 5'd8) begin
      fail($sformatf("STATUS reads %08h with 8 results held", data));
    end
    expect_register(ADDRESS_RESULT_COUNT, 32'(results_out), "8 results held");
    ready_mode = 1;
    wait_idle();
    stall_count_rate(0, "idle");

    // counters against mixed traffic
    ready_mode = 2;
    ready_percent = 50;
    for (int i = 0; i < 80; i++) begin
      if (i % 9 == 4) send_queue.push_back(make_invalid(i % 3));
      else send_random_query(3, 6);
      if (i % 10 == 0) fill_latent(IMAGE_A, i % 4, 255, 8'(i));
    end
    wait_idle();
    check_counters("after mixed traffic");
    clear_errors(3'b001);
    end_run();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    int     phase_length;
    int     choice;
    logic [31:0] data;
    bit     tile2_free;

    start_run(1'b1);
    tile2_free = 1'b1;
    for (int phase = 0; phase < 12; phase++) begin
      ready_mode = 2;
      ready_percent = 20 + random_below(81);
      phase_length = 40 + random_below(60);

      // tile 2 out of use for this phase: noise, then its contents again
      tile2_free = random_below(3) != 0;
      if (!tile2_free) begin
        wait_idle();
        for (int i = 0; i < 60; i++) begin
          fill_queue.push_back(make_beat(random_below(4), 160 + random_below(80), random_wide(),
                                         8'(next_random())));
        end
        fill_tile(IMAGE_A, 2);
      end

      for (int i = 0; i < phase_length; i++) begin
        choice = random_below(100);
        if (choice < 6) send_queue.push_back(make_invalid(random_below(3)));
        else send_random_query(tile2_free ? 3 : 2, 6);
        if (random_below(8) == 0) begin
          fill_queue.push_back(make_beat(random_below(5), 255, random_wide(), 8'(next_random())));
        end
        if (random_below(4) == 0) wait_cycles(random_below(12));
      end

      case (random_below(4))
        0: begin
          read_status(data, "random traffic");
          if (data[3:0] > 4'd8 || data[8:4] > 5'd16) begin
            fail($sformatf("STATUS reads %08h", data));
          end
        end
        1: begin
          axi_read(ADDRESS_QUERY_COUNT, data);
          if (data > 32'(queries_in)) fail("QUERY_COUNT ahead of the queries sent");
        end
        2: begin
          axi_write(ADDRESS_CONTROL, 32'd0);
          wait_cycles(random_below(80));
          axi_write(ADDRESS_CONTROL, 32'd1);
        end
        default: wait_cycles(random_below(40));
      endcase
      if (!tile2_free) begin
        wait_fills();
        tile2_free = 1'b1;
      end
    end
    ready_mode = 1;
    wait_idle();
    check_counters("after random traffic");
    clear_errors(3'b001);
    end_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : run_selection
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    keep_going = $test$plusargs("keep_going");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(next_random());

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "fills": run_fills();
      "errors": run_errors();
      "backpressure": run_backpressure();
      "enable": run_enable();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "registers": run_registers();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
