// ============================================================================
// pdsc_quant.sv : quantizer of the rate loop
// ============================================================================

module pdsc_quant
  import pdsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // ---------------------------------------------------------- block in
  input  logic                    blk_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  block_t                  blk,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]              rate_qp,

  // ---------------------------------------------------------- quantized
  output logic                    quant_valid,
  output logic [3:0]              quant_qp,
  output logic [2:0][7:0][10:0]   quant_transform_value,
  output logic [2:0][7:0][12:0]   quant_transform_error,
  output logic [2:0][7:0]         quant_transform_round,
  output logic [2:0][7:0][10:0]   quant_prediction_value,
  output logic [2:0][7:0][9:0]    quant_prediction_error,
  output logic [2:0][7:0]         quant_prediction_round
);

  assign quant_valid            = 1'b0;
  assign quant_qp               = '0;
  assign quant_transform_value  = '0;
  assign quant_transform_error  = '0;
  assign quant_transform_round  = '0;
  assign quant_prediction_value = '0;
  assign quant_prediction_error = '0;
  assign quant_prediction_round = '0;

endmodule
