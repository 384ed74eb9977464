// ============================================================================
// pdsc_quant.sv : quantizer of the rate loop
// ============================================================================

module pdsc_quant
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
  input  logic [3:0]              rate_qp,

  // ---------------------------------------------------------- quantized
  output logic                    quant_valid,
  output logic [3:0]              quant_qp,
  output logic [2:0][7:0][10:0]   quant_transform_value,
  output logic [2:0][7:0][12:0]   quant_transform_error,
  output logic [2:0][7:0]         quant_transform_round,
  output logic [2:0][7:0][10:0]   quant_prediction_value,
  output logic [2:0][7:0][9:0]    quant_prediction_error,
  output logic [2:0][7:0]         quant_prediction_round
);

  // ==========================================================================
  // Magnitude stage
  // ==========================================================================

  logic [2:0][7:0][12:0]  transform_magnitude_next;
  logic [2:0][7:0]        transform_negative_next;
  logic [2:0][7:0][9:0]   residual_magnitude_next;
  logic [2:0][7:0]        residual_negative_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 8; i++) begin
        logic signed [13:0] coefficient;
        logic        [9:0]  pixel;
        logic        [9:0]  predictor;

        // coefficients lie in -4096 to 4088, so a magnitude takes 13 bits
        coefficient                     = signed'(blk.coef[c][i]);
        transform_negative_next[c][i]   = coefficient[13];
        transform_magnitude_next[c][i]  = coefficient[13] ? 13'(-coefficient) : 13'(coefficient);

        pixel                           = blk.pix[i][29 - 10 * c -: 10];
        predictor                       = blk.pred[i][29 - 10 * c -: 10];
        residual_negative_next[c][i]    = pixel < predictor;
        residual_magnitude_next[c][i]   = (pixel < predictor) ? predictor - pixel : pixel - predictor;
      end
    end
  end

  logic                   magnitude_clock;
  logic                   magnitude_valid;
  logic [2:0][7:0][12:0]  transform_magnitude;
  logic [2:0][7:0]        transform_negative;
  logic [2:0][7:0][9:0]   residual_magnitude;
  logic [2:0][7:0]        residual_negative;

  pdsc_clkgate u_magnitude_gate (
    .clk     (clk),
    .enable  (blk_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    transform_magnitude <= transform_magnitude_next;
    transform_negative  <= transform_negative_next;
    residual_magnitude  <= residual_magnitude_next;
    residual_negative   <= residual_negative_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= blk_valid;
  end

  // ==========================================================================
  // Quantize with QP(n), first cycle of the loop
  // ==========================================================================

  // A value is kept as magnitude and sign, and its rounded magnitude is
  // ((2|v| >> s) + 1) >> 1. The signed level then needs a single increment,
  // (h XOR sign) + (round XOR sign), with h the shifted magnitude.
  // The error of a value is its low s bits, complemented when it rounds up,
  // and the round bit is added to it in the cost adder trees.

  logic [12:0]            transform_mask;
  logic [9:0]             residual_mask;
  logic [2:0][7:0][10:0]  transform_value_next;
  logic [2:0][7:0][12:0]  transform_error_next;
  logic [2:0][7:0]        transform_round_next;
  logic [2:0][7:0][10:0]  prediction_value_next;
  logic [2:0][7:0][9:0]   prediction_error_next;
  logic [2:0][7:0]        prediction_round_next;

  assign transform_mask = ~(13'h1fff << (rate_qp + 4'd2));
  assign residual_mask  = ~(10'h3ff << rate_qp);

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 8; i++) begin
        logic [11:0] transform_shifted;
        logic [10:0] residual_shifted;
        logic        transform_up;
        logic        residual_up;
        logic        transform_sign;
        logic        residual_sign;

        // transform, s = QP + 2
        transform_shifted            = 12'(transform_magnitude[c][i] >> 1) >> rate_qp;
        transform_up                 = transform_shifted[0];
        transform_sign               = transform_negative[c][i];
        transform_round_next[c][i]   = transform_up;
        transform_value_next[c][i]   = (transform_shifted[11:1] ^ {11{transform_sign}})
                                     + 11'(transform_up ^ transform_sign);
        transform_error_next[c][i]   = (transform_magnitude[c][i] ^ {13{transform_up}}) & transform_mask;

        // prediction, s = QP
        residual_shifted             = {residual_magnitude[c][i], 1'b0} >> rate_qp;
        residual_up                  = residual_shifted[0];
        residual_sign                = residual_negative[c][i];
        prediction_round_next[c][i]  = residual_up;
        prediction_value_next[c][i]  = ({1'b0, residual_shifted[10:1]} ^ {11{residual_sign}})
                                     + 11'(residual_up ^ residual_sign);
        prediction_error_next[c][i]  = (residual_magnitude[c][i] ^ {10{residual_up}}) & residual_mask;
      end
    end
  end

  logic                   level_clock;
  logic                   level_valid;

  pdsc_clkgate u_level_gate (
    .clk     (clk),
    .enable  (magnitude_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (level_clock)
  );

  always_ff @(posedge level_clock) begin
    quant_qp               <= rate_qp;
    quant_transform_value  <= transform_value_next;
    quant_transform_error  <= transform_error_next;
    quant_transform_round  <= transform_round_next;
    quant_prediction_value <= prediction_value_next;
    quant_prediction_error <= prediction_error_next;
    quant_prediction_round <= prediction_round_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      level_valid <= 1'b0;
    else
      level_valid <= magnitude_valid;
  end

  assign quant_valid = level_valid & ~rst;

endmodule
