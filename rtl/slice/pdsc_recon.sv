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

  // ---------------------------------------------------------------- codes
  localparam logic [1:0] MODE_TRANSFORM  = 2'd0;
  localparam logic [1:0] MODE_PREDICTION = 2'd1;
  localparam logic [1:0] MODE_HISTORY    = 2'd2;

  function automatic logic [9:0] clamp(input logic signed [14:0] value);
    if (value < 0)
      clamp = 10'd0;
    else if (value > 15'sd1023)
      clamp = 10'd1023;
    else
      clamp = value[9:0];
  endfunction

  // ==========================================================================
  // Block capture and pixel pairs
  // ==========================================================================

  logic [2:0][3:0][10:0] pair_next;

  always_comb begin
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 4; k++)
        pair_next[c][k] = 11'(blk.pix[2 * k][29 - 10 * c -: 10])
                        + 11'(blk.pix[2 * k + 1][29 - 10 * c -: 10]);
  end

  logic                  capture_clock;
  logic                  capture_valid;
  logic [7:0][29:0]      pixels;
  logic [7:0][29:0]      predictors;
  logic                  frame_first;
  logic                  line_first;
  logic                  bank;
  logic [2:0][3:0][10:0] pair;

  pdsc_clkgate u_capture_gate (
    .clk     (clk),
    .enable  (blk_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    pixels      <= blk.pix;
    predictors  <= blk.pred;
    frame_first <= blk.frame_first;
    line_first  <= blk.line_first;
    bank        <= blk.bank;
    pair        <= pair_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= blk_valid;
  end

  // ---------------------------------------------------------------- fallback mean
  logic [2:0][9:0] mean_next;

  always_comb begin
    for (int c = 0; c < 3; c++)
      mean_next[c] = 10'((13'(pair[c][0]) + 13'(pair[c][1]) + 13'(pair[c][2])
                        + 13'(pair[c][3]) + 13'd4) >> 3);
  end

  logic mean_clock;

  pdsc_clkgate u_mean_gate (
    .clk     (clk),
    .enable  (capture_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (mean_clock)
  );

  always_ff @(posedge mean_clock) begin
    recon_mean <= mean_next;
  end

  // ==========================================================================
  // Transform: inverse butterflies on the levels, then scale and clamp
  // ==========================================================================

  // S(i, j) is symmetric, so the inverse is the forward butterfly. It runs
  // on the levels q[i] and the result is scaled by 2^(QP+2) afterwards,
  // which is exact because the transform is linear.

  logic [2:0][7:0][12:0] quarter_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [7:0][11:0] half;
      for (int k = 0; k < 4; k++) begin
        half[2 * k]     = 12'(signed'(quant_transform_value[c][2 * k]))
                        + 12'(signed'(quant_transform_value[c][2 * k + 1]));
        half[2 * k + 1] = 12'(signed'(quant_transform_value[c][2 * k]))
                        - 12'(signed'(quant_transform_value[c][2 * k + 1]));
      end
      for (int k = 0; k < 8; k++) begin
        if (k[1])
          quarter_next[c][k] = 13'(signed'(half[k - 2])) - 13'(signed'(half[k]));
        else
          quarter_next[c][k] = 13'(signed'(half[k])) + 13'(signed'(half[k + 2]));
      end
    end
  end

  logic                  quarter_clock;
  logic                  quarter_valid;
  logic [2:0][7:0][12:0] quarter;

  pdsc_clkgate u_quarter_gate (
    .clk     (clk),
    .enable  (quant_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (quarter_clock)
  );

  always_ff @(posedge quarter_clock) begin
    quarter <= quarter_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      quarter_valid <= 1'b0;
    else
      quarter_valid <= quant_valid;
  end

  // ---------------------------------------------------------------- last butterfly
  logic [2:0][7:0][13:0] sum_next;

  always_comb begin
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 8; k++) begin
        if (k[2])
          sum_next[c][k] = 14'(signed'(quarter[c][k - 4])) - 14'(signed'(quarter[c][k]));
        else
          sum_next[c][k] = 14'(signed'(quarter[c][k])) + 14'(signed'(quarter[c][k + 4]));
      end
  end

  logic                  sum_clock;
  logic                  sum_valid;
  logic [2:0][7:0][13:0] sum;

  pdsc_clkgate u_sum_gate (
    .clk     (clk),
    .enable  (quarter_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= quarter_valid;
  end

  // ---------------------------------------------------------------- scale and clamp
  // Every dequantized coefficient lies within 8192 in magnitude, so
  // r = sum x 2^(QP+2) fits 18 bits even where the shift would reach 28.
  // Its two low bits are zero, so (r + 4) >> 3 is (r >> 3) plus bit 2.
  logic [2:0][7:0][9:0] transform_pixel_next;

  always_comb begin
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 8; k++) begin
        logic signed [17:0] scaled;
        scaled = 18'(signed'(sum[c][k])) <<< (quant_qp + 4'd2);
        transform_pixel_next[c][k] = clamp(15'sd512 + 15'(scaled >>> 3) + 15'(scaled[2]));
      end
  end

  logic                 transform_clock;
  logic [2:0][7:0][9:0] transform_pixel;

  pdsc_clkgate u_transform_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (transform_clock)
  );

  always_ff @(posedge transform_clock) begin
    transform_pixel <= transform_pixel_next;
  end

  // ==========================================================================
  // Prediction: predictor plus dequantized residual
  // ==========================================================================

  // A nonzero level exists only up to QP 10, where its dequantized value
  // stays within 1279 in magnitude, so 12 bits hold it.
  logic [2:0][7:0][12:0] predicted_next;

  always_comb begin
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 8; k++) begin
        logic signed [11:0] residual;
        residual = 12'(signed'(quant_prediction_value[c][k])) <<< quant_qp;
        predicted_next[c][k] = 13'(predictors[k][29 - 10 * c -: 10]) + 13'(residual);
      end
  end

  logic                  predicted_clock;
  logic [2:0][7:0][12:0] predicted;

  pdsc_clkgate u_predicted_gate (
    .clk     (clk),
    .enable  (quant_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (predicted_clock)
  );

  always_ff @(posedge predicted_clock) begin
    predicted <= predicted_next;
  end

  // ==========================================================================
  // Chosen mode
  // ==========================================================================

  logic [7:0][29:0] pixel_next;

  always_comb begin
    for (int k = 0; k < 8; k++)
      for (int c = 0; c < 3; c++)
        case (mode_code)
          MODE_TRANSFORM:  pixel_next[k][29 - 10 * c -: 10] = transform_pixel[c][k];
          MODE_PREDICTION: pixel_next[k][29 - 10 * c -: 10] = clamp(15'(signed'(predicted[c][k])));
          MODE_HISTORY:    pixel_next[k][29 - 10 * c -: 10] = pixels[k][29 - 10 * c -: 10];
          default:         pixel_next[k][29 - 10 * c -: 10] = recon_mean[c];
        endcase
  end

  logic feedback_clock;
  logic feedback_valid;

  pdsc_clkgate u_feedback_gate (
    .clk     (clk),
    .enable  (mode_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (feedback_clock)
  );

  always_ff @(posedge feedback_clock) begin
    fb_pix         <= pixel_next;
    fb_frame_first <= frame_first;
    fb_line_first  <= line_first;
    fb_bank        <= bank;
  end

  always_ff @(posedge clk) begin
    if (rst)
      feedback_valid <= 1'b0;
    else
      feedback_valid <= mode_valid;
  end

  assign fb_valid = feedback_valid & ~rst;

endmodule
