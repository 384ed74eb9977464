// ============================================================================
// pdsc_bitcost.sv : code length and distortion of each mode
// ============================================================================

module pdsc_bitcost
  import pdsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // ---------------------------------------------------------- quantized
  input  logic                    quant_valid,
  input  logic [2:0][7:0][10:0]   quant_transform_value,
  input  logic [2:0][7:0][12:0]   quant_transform_error,
  input  logic [2:0][7:0]         quant_transform_round,
  input  logic [2:0][7:0][10:0]   quant_prediction_value,
  input  logic [2:0][7:0][9:0]    quant_prediction_error,
  input  logic [2:0][7:0]         quant_prediction_round,

  // ---------------------------------------------------------- costs
  output logic                    bitcost_valid,
  output logic [8:0]              bitcost_transform_bits,
  output logic [14:0]             bitcost_transform_cost,
  output logic [8:0]              bitcost_prediction_bits,
  output logic [14:0]             bitcost_prediction_cost,

  // ---------------------------------------------------------- widths
  output logic [2:0][3:0]         bitcost_dc_width,
  output logic [2:0][3:0]         bitcost_ac_width,
  output logic [2:0][3:0]         bitcost_residual_width
);

  assign bitcost_valid           = 1'b0;
  assign bitcost_transform_bits  = '0;
  assign bitcost_transform_cost  = '0;
  assign bitcost_prediction_bits = '0;
  assign bitcost_prediction_cost = '0;
  assign bitcost_dc_width        = '0;
  assign bitcost_ac_width        = '0;
  assign bitcost_residual_width  = '0;

endmodule
