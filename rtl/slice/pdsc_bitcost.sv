// ============================================================================
// pdsc_bitcost.sv : code length and distortion of each mode
// ============================================================================

module pdsc_bitcost
  import pdsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // ---------------------------------------------------------- quantized
  input  logic                    quant_valid,
  input  logic [2:0][7:0][10:0]   quant_transform_value,
  input  logic [2:0][7:0][12:0]   quant_transform_error,
  input  logic [2:0][7:0]         quant_transform_round,
  input  logic [2:0][7:0][10:0]   quant_prediction_value,
  input  logic [2:0][7:0][9:0]    quant_prediction_error,
  input  logic [2:0][7:0]         quant_prediction_round,

  // ---------------------------------------------------------- costs
  output logic                    bitcost_valid,
  output logic [8:0]              bitcost_transform_bits,
  output logic [14:0]             bitcost_transform_cost,
  output logic [8:0]              bitcost_prediction_bits,
  output logic [14:0]             bitcost_prediction_cost,

  // ---------------------------------------------------------- widths
  output logic [2:0][3:0]         bitcost_dc_width,
  output logic [2:0][3:0]         bitcost_ac_width,
  output logic [2:0][3:0]         bitcost_residual_width
);

  // ==========================================================================
  // Group width
  // ==========================================================================

  // The widest value of a group is found from the OR of its values, each
  // XORed with its own sign, so no per-value width is formed. A group of
  // zeros has width 0, and any other group one more than the bit length.
  function automatic logic [3:0] group_width(input logic [7:0][10:0] values,
                                             input logic [7:0]       members);
    logic [10:0] folded;
    logic        nonzero;
    logic [10:0] magnitude;

    folded  = '0;
    nonzero = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (members[k]) begin
        folded  = folded | (values[k] ^ {11{values[k][10]}});
        nonzero = nonzero | (values[k] != '0);
      end
    end

    magnitude   = {folded[9:0], 1'b1};
    group_width = '0;
    for (int b = 0; b < 11; b++) begin
      if (magnitude[b])
        group_width = 4'(b + 1);
    end
    if (!nonzero)
      group_width = '0;
  endfunction

  // ==========================================================================
  // Widths and error pairs, second cycle of the loop
  // ==========================================================================

  logic [2:0][3:0]        dc_width_next;
  logic [2:0][3:0]        ac_width_next;
  logic [2:0][3:0]        residual_width_next;
  logic [2:0][3:0][13:0]  transform_pair_next;
  logic [2:0][3:0][10:0]  prediction_pair_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      dc_width_next[c]       = group_width(quant_transform_value[c], 8'b0000_0001);
      ac_width_next[c]       = group_width(quant_transform_value[c], 8'b1111_1110);
      residual_width_next[c] = group_width(quant_prediction_value[c], 8'b1111_1111);

      for (int k = 0; k < 4; k++) begin
        transform_pair_next[c][k]  = 14'(quant_transform_error[c][2 * k])
                                   + 14'(quant_transform_error[c][2 * k + 1])
                                   + 14'(quant_transform_round[c][2 * k])
                                   + 14'(quant_transform_round[c][2 * k + 1]);
        prediction_pair_next[c][k] = 11'(quant_prediction_error[c][2 * k])
                                   + 11'(quant_prediction_error[c][2 * k + 1])
                                   + 11'(quant_prediction_round[c][2 * k])
                                   + 11'(quant_prediction_round[c][2 * k + 1]);
      end
    end
  end

  logic                   width_clock;
  logic                   width_valid;
  logic [2:0][3:0][13:0]  transform_pair;
  logic [2:0][3:0][10:0]  prediction_pair;

  pdsc_clkgate u_width_gate (
    .clk     (clk),
    .enable  (quant_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (width_clock)
  );

  always_ff @(posedge width_clock) begin
    bitcost_dc_width       <= dc_width_next;
    bitcost_ac_width       <= ac_width_next;
    bitcost_residual_width <= residual_width_next;
    transform_pair         <= transform_pair_next;
    prediction_pair        <= prediction_pair_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      width_valid <= 1'b0;
    else
      width_valid <= quant_valid;
  end

  // ==========================================================================
  // Component sums and bits, third cycle
  // ==========================================================================

  logic [2:0][15:0]       transform_sum_next;
  logic [2:0][12:0]       prediction_sum_next;
  logic [8:0]             transform_bits_next;
  logic [8:0]             prediction_bits_next;

  always_comb begin
    transform_bits_next  = 9'(2 + 3 * 8);
    prediction_bits_next = 9'(2 + BP_INDEX_BITS + 3 * 4);
    for (int c = 0; c < 3; c++) begin
      transform_sum_next[c]  = 16'(transform_pair[c][0]) + 16'(transform_pair[c][1])
                             + 16'(transform_pair[c][2]) + 16'(transform_pair[c][3]);
      prediction_sum_next[c] = 13'(prediction_pair[c][0]) + 13'(prediction_pair[c][1])
                             + 13'(prediction_pair[c][2]) + 13'(prediction_pair[c][3]);
      transform_bits_next    = transform_bits_next + 9'(bitcost_dc_width[c])
                             + 9'(7 * bitcost_ac_width[c]);
      prediction_bits_next   = prediction_bits_next + 9'(8 * bitcost_residual_width[c]);
    end
  end

  logic                   sum_clock;
  logic                   sum_valid;
  logic [2:0][15:0]       transform_sum;
  logic [2:0][12:0]       prediction_sum;
  logic [8:0]             transform_bits;
  logic [8:0]             prediction_bits;

  pdsc_clkgate u_sum_gate (
    .clk     (clk),
    .enable  (width_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    transform_sum   <= transform_sum_next;
    prediction_sum  <= prediction_sum_next;
    transform_bits  <= transform_bits_next;
    prediction_bits <= prediction_bits_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= width_valid;
  end

  // ==========================================================================
  // Cost of each mode, fourth cycle
  // ==========================================================================

  logic [16:0]            transform_total;
  logic [14:0]            transform_cost_next;
  logic [14:0]            prediction_cost_next;

  // Four times the bits go into the transform total before the shift, so
  // that one adder gives bits plus the distortion shifted right by 2.
  assign transform_total      = 17'(transform_sum[0]) + 17'(transform_sum[1])
                              + 17'(transform_sum[2]) + 17'({transform_bits, 2'b00});
  assign transform_cost_next  = 15'(transform_total >> 2);
  assign prediction_cost_next = 15'(prediction_sum[0]) + 15'(prediction_sum[1])
                              + 15'(prediction_sum[2]) + 15'(prediction_bits);

  logic                   cost_clock;
  logic                   cost_valid;

  pdsc_clkgate u_cost_gate (
    .clk     (clk),
    .enable  (sum_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (cost_clock)
  );

  always_ff @(posedge cost_clock) begin
    bitcost_transform_bits  <= transform_bits;
    bitcost_transform_cost  <= transform_cost_next;
    bitcost_prediction_bits <= prediction_bits;
    bitcost_prediction_cost <= prediction_cost_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cost_valid <= 1'b0;
    else
      cost_valid <= sum_valid;
  end

  assign bitcost_valid = cost_valid & ~rst;

endmodule
