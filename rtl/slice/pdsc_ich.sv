// ============================================================================
// pdsc_ich.sv : indexed color history lookup and update
// ============================================================================

module pdsc_ich
  import pdsc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic            pixel_valid,
  input  pixel_t          pixel,
  input  logic [2:0]      pixel_index,
  input  logic            pixel_frame_first,
  input  logic            pixel_bank,
  input  logic            fb_valid,
  input  logic            fb_bank,
  input  pixel_t          fb_color,
  // verilator lint_on UNUSEDSIGNAL
  output logic            ich_hit,
  output logic [7:0][7:0] ich_code
);

  // verilator lint_off UNUSEDSIGNAL
  logic unused_clock;
  logic unused_test;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_clock = clk;
  assign unused_test  = rst | scan_en;
  assign ich_hit      = 1'b0;
  assign ich_code     = '0;

endmodule
