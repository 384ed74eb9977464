// ============================================================================
// pdsc_sram_sp256x128.sv : wrapper of the 256 x 128 single-port macro
// ============================================================================

module pdsc_sram_sp256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Enables off in shift so that scan patterns never reach the array
  logic ce_in;
  logic we_in;

  assign ce_in = ce & ~scan_en;
  assign we_in = we & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
