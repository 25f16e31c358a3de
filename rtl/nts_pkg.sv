// ============================================================================
// nts_pkg.sv : shared constants of the sampler
// ============================================================================

`ifndef NTS_MAC_COLUMNS
`define NTS_MAC_COLUMNS 16
`endif

package nts_pkg;

  localparam int MAC_COLUMNS = `NTS_MAC_COLUMNS;

  // MLP cycles per query, also the weight reads per query
  localparam int MAC_CYCLES = 640 / MAC_COLUMNS;

endpackage
