// ============================================================================
// pdsc_recon.sv : reconstruction of the chosen mode
// ============================================================================

module pdsc_recon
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

  // ---------------------------------------------------------- quantized
  input  logic                    quant_valid,
  input  logic [3:0]              quant_qp,
  input  logic [2:0][7:0][10:0]   quant_transform_value,
  input  logic [2:0][7:0][10:0]   quant_prediction_value,

  // ---------------------------------------------------------- decision
  input  logic                    mode_valid,
  input  logic [1:0]              mode_code,

  // ---------------------------------------------------------- feedback
  output logic                    fb_valid,
  output logic                    fb_frame_first,
  output logic                    fb_line_first,
  output logic                    fb_bank,
  output logic [7:0][29:0]        fb_pix,

  // ---------------------------------------------------------- fallback
  output logic [2:0][9:0]         recon_mean
);

  assign fb_valid       = 1'b0;
  assign fb_frame_first = 1'b0;
  assign fb_line_first  = 1'b0;
  assign fb_bank        = 1'b0;
  assign fb_pix         = '0;
  assign recon_mean     = '0;

endmodule
