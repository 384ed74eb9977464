// ============================================================================
// pdsc_xform.sv : forward 8-point Walsh-Hadamard transform
// ============================================================================

module pdsc_xform
  import pdsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  pixel_valid,
  input  pixel_t                pixel,
  input  logic [2:0]            pixel_index,
  output logic [2:0][7:0][13:0] xform_coef
);

  // ==========================================================================
  // Running sums
  // ==========================================================================

  // Coefficient i gathers d[j] with the sign (-1)^popcount(i AND j) as pixel
  // j arrives, so the eighth pixel completes all of them in one add.
  logic [2:0][7:0][13:0] sum;
  logic [2:0][7:0][13:0] sum_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [13:0] centered;

      centered = 14'(signed'({~pixel[29 - 10 * c], pixel[28 - 10 * c -: 9]}));
      for (int i = 0; i < 8; i++) begin
        logic signed [13:0] base;
        logic signed [13:0] term;

        base           = (pixel_index == 3'd0) ? 14'sd0 : signed'(sum[c][i]);
        term           = (^(3'(i) & pixel_index)) ? -centered : centered;
        sum_next[c][i] = base + term;
      end
    end
  end

  logic sum_clock;
  logic coef_clock;

  pdsc_clkgate u_sum_gate (
    .clk     (clk),
    .enable  (pixel_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum <= sum_next;
  end

  // ==========================================================================
  // Coefficients
  // ==========================================================================

  pdsc_clkgate u_coef_gate (
    .clk     (clk),
    .enable  (pixel_valid & (pixel_index == 3'd7)),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (coef_clock)
  );

  always_ff @(posedge coef_clock) begin
    xform_coef <= sum_next;
  end

endmodule
