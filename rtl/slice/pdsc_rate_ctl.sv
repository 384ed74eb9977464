// ============================================================================
// pdsc_rate_ctl.sv : buffer fullness and quantizer selection
// ============================================================================

module pdsc_rate_ctl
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

  // ---------------------------------------------------------- decision
  input  logic                    mode_valid,
  input  logic [8:0]              mode_bits,

  // ---------------------------------------------------------- model
  output logic [3:0]              rate_qp,
  output logic [14:0]             rate_fit_limit,
  output logic [6:0]              rate_pad_bits,
  output logic [14:0]             rate_fullness
);

  assign rate_qp        = '0;
  assign rate_fit_limit = '0;
  assign rate_pad_bits  = '0;
  assign rate_fullness  = '0;

endmodule
