// ============================================================================
// nts_regs.sv : AXI4-Lite registers, flags and counters (revision B)
// ============================================================================

module nts_regs (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_ready,
  input  logic        scan_en,

  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        dispatch_enable,

  input  logic        query_written,
  input  logic        invalid_query,
  input  logic        queue_overflow,
  input  logic        queue_stall,
  input  logic        fill_accepted,
  input  logic        fill_target_error,
  input  logic        result_transferred,
  input  logic [3:0]  queue_count,
  input  logic [3:0]  queue_peak,
  input  logic [4:0]  entries_in_use
);

  localparam logic [2:0]  INDEX_ID      = 3'd0;
  localparam logic [2:0]  INDEX_CONTROL = 3'd1;
  localparam logic [2:0]  INDEX_STATUS  = 3'd2;
  localparam logic [2:0]  INDEX_ERROR   = 3'd3;
  localparam logic [31:0] ID_VALUE      = {24'h4E5453, 8'(nts_pkg::MAC_COLUMNS)};

  // ==========================================================================
  // Register domain
  // ==========================================================================

  // Address decode
  // Registers at index 2 and above are on clk, and wait while the core is in reset.
  logic write_mapped;
  logic write_allowed;
  logic read_mapped;
  logic read_allowed;

  assign write_mapped  = (s_axi_awaddr[11:5] == 7'd0);
  assign write_allowed = !(write_mapped && (s_axi_awaddr[4:3] != 2'd0)) || core_ready;
  assign read_mapped   = (s_axi_araddr[11:5] == 7'd0);
  assign read_allowed  = !(read_mapped && (s_axi_araddr[4:3] != 2'd0)) || core_ready;

  // Write channel
  // Ready rises one cycle after both valids, so that it can depend on the address.
  logic       write_start;
  logic       write_handshake;
  logic       write_error;
  logic [2:0] write_index;
  logic [2:0] write_bits;
  logic       write_low_byte;

  assign write_start     = s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid && write_allowed;
  assign write_handshake = s_axi_awvalid && s_axi_awready;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      s_axi_awready <= write_start;
      s_axi_wready  <= write_start;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (write_start) begin
      write_error    <= !write_mapped;
      write_index    <= s_axi_awaddr[4:2];
      write_bits     <= s_axi_wdata[2:0];
      write_low_byte <= s_axi_wstrb[0];
    end
  end

  // Write response
  // Only OKAY and SLVERR are answered, so bit 0 of each response is tied low.
  logic write_slverr;

  assign s_axi_bresp = {write_slverr, 1'b0};

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      s_axi_bvalid <= 1'b0;
      write_slverr <= 1'b0;
    end else if (write_handshake) begin
      s_axi_bvalid <= 1'b1;
      write_slverr <= write_error;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // CONTROL
  logic control_enable;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      control_enable <= 1'b1;
    end else if (write_handshake && !write_error && (write_index == INDEX_CONTROL) && write_low_byte) begin
      control_enable <= write_bits[0];
    end
  end

  // ERROR clear request
  // The toggle turns into a pulse of exactly one clk cycle in the core domain.
  logic       clear_toggle;
  logic [2:0] clear_mask;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      clear_toggle <= 1'b0;
      clear_mask   <= 3'd0;
    end else if (write_handshake && !write_error && (write_index == INDEX_ERROR)) begin
      clear_toggle <= !clear_toggle;
      clear_mask   <= write_low_byte ? write_bits : 3'd0;
    end
  end

  // Read channel
  logic        read_start;
  logic        read_handshake;
  logic        read_error;
  logic [2:0]  read_index;
  logic [31:0] read_value;
  logic        rdata_clk;
  logic        read_pending;

  assign read_start     = s_axi_arvalid && !s_axi_arready && !s_axi_rvalid && !read_pending && read_allowed;
  assign read_handshake = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= read_start;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (read_start) begin
      read_error <= !read_mapped;
      read_index <= s_axi_araddr[4:2];
    end
  end

  // Read response
  // A read of a register on clk whose handshake meets the start of a core
  // reset returns its data only once the core domain has left reset.
  logic read_slverr;
  logic read_waits;
  logic read_capture;

  assign read_waits   = !read_error && (read_index[2:1] != 2'd0) && !core_ready;
  assign read_capture = (read_handshake || read_pending) && !read_waits;

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (read_handshake || read_pending) && read_waits;
    end
  end

  assign s_axi_rresp = {read_slverr, 1'b0};

  always_ff @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) begin
      s_axi_rvalid <= 1'b0;
      read_slverr  <= 1'b0;
    end else if (read_capture) begin
      s_axi_rvalid <= 1'b1;
      read_slverr  <= read_error;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  nts_clock_gate u_rdata_gate (
    .clk       (s_axi_aclk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    s_axi_rdata <= read_error ? 32'd0 : read_value;
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // Dispatch enable
  // CONTROL is copied into the core domain to keep the path to the dispatcher short.
  always_ff @(posedge clk) begin
    dispatch_enable <= control_enable;
  end

  // ERROR flags
  // An event at the clearing edge wins over the clear.
  logic       clear_seen;
  logic [2:0] clear;
  logic [2:0] error_flags;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  assign clear = (clear_toggle != clear_seen) ? clear_mask : 3'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      error_flags <= 3'd0;
    end else begin
      error_flags <= (error_flags & ~clear) | {fill_target_error, queue_overflow, invalid_query};
    end
  end

  // Counters
  logic [3:0]       count_event;
  logic [3:0][31:0] counter;

  assign count_event = {queue_stall, fill_accepted, result_transferred, query_written};

  for (genvar index = 0; index < 4; index++) begin : gen_counter
    logic        counter_clk;
    logic [31:0] count;

    nts_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (count_event[index] || !core_reset_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_reset_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counter[index] = count;
  end

  // Read multiplexer
  always_comb begin
    case (read_index)
      INDEX_ID      : read_value = ID_VALUE;
      INDEX_CONTROL : read_value = {31'd0, control_enable};
      INDEX_STATUS  : read_value = {19'd0, queue_peak, entries_in_use, queue_count};
      INDEX_ERROR   : read_value = {29'd0, error_flags};
      default       : read_value = counter[read_index[1:0]];
    endcase
  end

endmodule
