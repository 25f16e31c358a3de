// ============================================================================
// nts_lane_fill.sv : fill registers and SRAM ports of one lane
// ============================================================================

module nts_lane_fill (
  input  logic              clk,
  input  logic              scan_en,

  // Lane fill port
  input  logic              lane_fill_valid,
  input  logic [2:0]        lane_fill_target,
  input  logic [7:0]        lane_fill_addr,
  input  logic [127:0]      lane_fill_data,

  // Read requests
  input  logic [3:0]        latent_read,
  input  logic [3:0][7:0]   latent_read_address,
  input  logic              weight_read,
  input  logic [7:0]        weight_read_address,

  // Stalls
  output logic              latent_stall,
  output logic              weight_stall,

  // Latent bank pins
  output logic [3:0]        latent_chip_enable,
  output logic [3:0]        latent_write_enable,
  output logic [3:0][7:0]   latent_address,
  output logic [31:0]       latent_write_data,

  // Weight SRAM pins
  output logic              weight_chip_enable,
  output logic              weight_write_enable,
  output logic [7:0]        weight_address,
  output logic [127:0]      weight_write_data
);

  localparam logic [2:0] TARGET_WEIGHT = 3'd4;

  logic         fill_valid;
  logic [2:0]   fill_target;
  logic [7:0]   fill_address;
  logic [127:0] fill_data;
  logic         fill_clock;

  // Fill input register
  // The valid flop has no reset and loads every cycle, so a beat accepted by
  // the top just as a core reset begins is still written during the reset.
  always_ff @(posedge clk) begin
    fill_valid <= lane_fill_valid;
  end

  nts_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (lane_fill_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_target  <= lane_fill_target;
    fill_address <= lane_fill_addr;
    fill_data    <= lane_fill_data;
  end

  // Write decode
  logic [3:0] latent_write;
  logic       weight_write;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank++) begin : g_latent
      assign latent_write[bank]        = fill_valid && (fill_target == 3'(bank));
      assign latent_chip_enable[bank]  = latent_write[bank] || latent_read[bank];
      assign latent_write_enable[bank] = latent_write[bank];
      assign latent_address[bank]      = latent_write[bank] ? fill_address : latent_read_address[bank];
    end
  endgenerate

  assign weight_write = fill_valid && (fill_target == TARGET_WEIGHT);

  // Stalls
  assign latent_stall = |latent_write;
  assign weight_stall = weight_write;

  // SRAM pins
  assign latent_write_data   = fill_data[31:0];
  assign weight_chip_enable  = weight_write || weight_read;
  assign weight_write_enable = weight_write;
  assign weight_address      = weight_write ? fill_address : weight_read_address;
  assign weight_write_data   = fill_data;

endmodule
