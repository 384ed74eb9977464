// ============================================================================
// pdsc_clkgate.sv : integrated clock gate with reset and test enable
// ============================================================================

module pdsc_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  // Reset opens the gate so that a gated register takes its reset value
  // from any start state, even while its own enable is held low.
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
