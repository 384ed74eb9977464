// ============================================================================
// pdsc_lbuf.sv : reconstructed line buffer of the two lines above
// ============================================================================

module pdsc_lbuf
  import pdsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_bank_t        cfg_bank0,
  input  cfg_bank_t        cfg_bank1,
  input  logic             pixel_valid,
  // verilator lint_on UNUSEDSIGNAL
  output pixel_t           near_pixel,
  output pixel_t           far_pixel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic             fb_valid,
  input  logic             fb_frame_first,
  input  logic             fb_line_first,
  input  logic [7:0][29:0] fb_pix
  // verilator lint_on UNUSEDSIGNAL
);

  // verilator lint_off UNUSEDSIGNAL
  logic unused_clock;
  logic unused_test;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_clock = clk;
  assign unused_test  = rst | scan_en;
  assign near_pixel   = '0;
  assign far_pixel    = '0;

endmodule
