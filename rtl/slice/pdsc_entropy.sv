// ============================================================================
// pdsc_entropy.sv : symbol coding, packing and output credits
// ============================================================================

module pdsc_entropy
  import pdsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // ---------------------------------------------------------- block in
  input  logic                    blk_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  block_t                  blk,
  input  cfg_bank_t               cfg_bank0,
  input  cfg_bank_t               cfg_bank1,
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------- symbols
  input  logic [2:0][7:0][10:0]   quant_transform_value,
  input  logic [2:0][7:0][10:0]   quant_prediction_value,
  input  logic [2:0][3:0]         bitcost_dc_width,
  input  logic [2:0][3:0]         bitcost_ac_width,
  input  logic [2:0][3:0]         bitcost_residual_width,
  input  logic                    mode_valid,
  input  logic [1:0]              mode_code,
  input  logic [6:0]              rate_pad_bits,
  input  logic [14:0]             rate_fullness,
  input  logic [2:0][9:0]         recon_mean,

  // ---------------------------------------------------------- flow control
  input  logic                    frame_end_seen,
  input  logic [8:0]              rb_level,
  output logic                    px_ready,

  // ---------------------------------------------------------- words out
  output logic                    cw_valid,
  output logic [127:0]            cw_data
);

  assign px_ready = 1'b0;
  assign cw_valid = 1'b0;
  assign cw_data  = '0;

endmodule
