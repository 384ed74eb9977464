// ============================================================================
// pdsc_sram_2p128x64.sv : wrapper of the 128 x 64 two-port macro
// ============================================================================

module pdsc_sram_2p128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata
);

  // Enables off in shift so that scan patterns never reach the array
  logic ren_in;
  logic wen_in;

  assign ren_in = re & ~scan_en;
  assign wen_in = we & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen_in),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
