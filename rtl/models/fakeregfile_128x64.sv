// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128 x 64 two-port macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in
);

  logic [63:0] memory [128];
  logic        unknown_read;
  logic        unknown_write;

  assign unknown_read  = (ren_in === 1'bx) || (ren_in && ((^raddr_in) === 1'bx));
  assign unknown_write = (wen_in === 1'bx) || (wen_in && ((^{waddr_in, wmask_in}) === 1'bx));

  // Both ports sample on their rising edge, so a read and a write of one
  // address in one cycle return the old word.
  always_ff @(posedge rclk) begin
    if (unknown_read) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Only the bits set in wmask_in are written
  always_ff @(posedge wclk) begin
    if (unknown_write) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
