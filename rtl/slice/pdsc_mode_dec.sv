// ============================================================================
// pdsc_mode_dec.sv : three-way mode decision with fit rule
// ============================================================================

module pdsc_mode_dec
  import pdsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // ---------------------------------------------------------- block in
  input  logic                    blk_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  block_t                  blk,
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------- costs
  input  logic                    bitcost_valid,
  input  logic [8:0]              bitcost_transform_bits,
  input  logic [14:0]             bitcost_transform_cost,
  input  logic [8:0]              bitcost_prediction_bits,
  input  logic [14:0]             bitcost_prediction_cost,
  input  logic [14:0]             rate_fit_limit,

  // ---------------------------------------------------------- decision
  output logic                    mode_valid,
  output logic [1:0]              mode_code,
  output logic [8:0]              mode_bits
);

  // ---------------------------------------------------------------- codes
  localparam logic [1:0] MODE_TRANSFORM  = 2'd0;
  localparam logic [1:0] MODE_PREDICTION = 2'd1;
  localparam logic [1:0] MODE_HISTORY    = 2'd2;
  localparam logic [1:0] MODE_FALLBACK   = 2'd3;

  localparam logic [8:0] HISTORY_BITS    = 9'd66;
  localparam logic [8:0] FALLBACK_BITS   = 9'd32;

  // ---------------------------------------------------------------- history hit
  logic history_hit;

  always_ff @(posedge clk) begin
    if (blk_valid)
      history_hit <= blk.ich_hit;
  end

  // ==========================================================================
  // Fit rule and comparison, fifth cycle of the loop
  // ==========================================================================

  logic       transform_fits;
  logic       prediction_fits;
  logic       history_fits;
  logic       transform_below_prediction;
  logic       transform_below_history;
  logic       prediction_below_history;
  logic       pick_transform;
  logic       pick_prediction;
  logic       pick_history;
  logic [1:0] mode_next;
  logic [8:0] bits_next;

  // F + bits - T <= FMAX is taken as bits <= FMAX + T - F
  assign transform_fits  = 15'(bitcost_transform_bits) <= rate_fit_limit;
  assign prediction_fits = 15'(bitcost_prediction_bits) <= rate_fit_limit;
  assign history_fits    = history_hit & (15'(HISTORY_BITS) <= rate_fit_limit);

  // history cost is its bits, distortion 0
  assign transform_below_prediction = bitcost_transform_cost <= bitcost_prediction_cost;
  assign transform_below_history    = bitcost_transform_cost <= 15'(HISTORY_BITS);
  assign prediction_below_history   = bitcost_prediction_cost <= 15'(HISTORY_BITS);

  // ties go to the lower mode code
  assign pick_transform  = transform_fits
                         & (~prediction_fits | transform_below_prediction)
                         & (~history_fits | transform_below_history);
  assign pick_prediction = prediction_fits
                         & (~transform_fits | ~transform_below_prediction)
                         & (~history_fits | prediction_below_history);
  assign pick_history    = history_fits
                         & (~transform_fits | ~transform_below_history)
                         & (~prediction_fits | ~prediction_below_history);

  always_comb begin
    mode_next = MODE_FALLBACK;
    bits_next = FALLBACK_BITS;
    if (pick_transform) begin
      mode_next = MODE_TRANSFORM;
      bits_next = bitcost_transform_bits;
    end
    if (pick_prediction) begin
      mode_next = MODE_PREDICTION;
      bits_next = bitcost_prediction_bits;
    end
    if (pick_history) begin
      mode_next = MODE_HISTORY;
      bits_next = HISTORY_BITS;
    end
  end

  // ---------------------------------------------------------------- decision register
  logic decision_valid;

  always_ff @(posedge clk) begin
    if (bitcost_valid) begin
      mode_code <= mode_next;
      mode_bits <= bits_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      decision_valid <= 1'b0;
    else
      decision_valid <= bitcost_valid;
  end

  assign mode_valid = decision_valid & ~rst;

endmodule
