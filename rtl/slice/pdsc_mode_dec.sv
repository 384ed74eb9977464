// ============================================================================
// pdsc_mode_dec.sv : three-way mode decision with fit rule
// ============================================================================

module pdsc_mode_dec
  import pdsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // ---------------------------------------------------------- block in
  input  logic                    blk_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  block_t                  blk,
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------- costs
  input  logic                    bitcost_valid,
  input  logic [8:0]              bitcost_transform_bits,
  input  logic [14:0]             bitcost_transform_cost,
  input  logic [8:0]              bitcost_prediction_bits,
  input  logic [14:0]             bitcost_prediction_cost,
  input  logic [14:0]             rate_fit_limit,

  // ---------------------------------------------------------- decision
  output logic                    mode_valid,
  output logic [1:0]              mode_code,
  output logic [8:0]              mode_bits
);

  assign mode_valid = 1'b0;
  assign mode_code  = '0;
  assign mode_bits  = '0;

endmodule
