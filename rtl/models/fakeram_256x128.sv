// ============================================================================
// fakeram_256x128.sv : simulation model of the 256 x 128 macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic         unknown_access;

  assign unknown_access = (ce_in === 1'bx) || (ce_in && ((^{we_in, addr_in}) === 1'bx));

  // A write replaces the word and leaves rd_out as it was. An access with
  // unknown controls spoils the whole array, as the macro gives no better.
  always_ff @(posedge clk) begin
    if (unknown_access) begin
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
