// ============================================================================
// pdsc_bp_search.sv : block-prediction candidate search
// ============================================================================

module pdsc_bp_search
  import pdsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_bank_t                cfg_bank0,
  input  cfg_bank_t                cfg_bank1,
  input  logic                     pixel_valid,
  input  pixel_t                   pixel,
  input  logic [2:0]               pixel_index,
  input  logic [7:0]               pixel_block,
  input  logic                     pixel_line_zero,
  input  logic                     pixel_bank,
  input  pixel_t                   near_pixel,
  input  pixel_t                   far_pixel,
  // verilator lint_on UNUSEDSIGNAL
  output logic                     bp_valid,
  output logic [BP_INDEX_BITS-1:0] bp_index,
  output logic [7:0][29:0]         bp_pred
);

  // verilator lint_off UNUSEDSIGNAL
  logic unused_clock;
  logic unused_test;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_clock = clk;
  assign unused_test  = rst | scan_en;
  assign bp_valid     = 1'b0;
  assign bp_index     = '0;
  assign bp_pred      = '0;

endmodule
