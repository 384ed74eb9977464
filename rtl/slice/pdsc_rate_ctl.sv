// ============================================================================
// pdsc_rate_ctl.sv : buffer fullness and quantizer selection
// ============================================================================

module pdsc_rate_ctl
  import pdsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // ---------------------------------------------------------- block in
  input  logic                    blk_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  block_t                  blk,
  input  cfg_bank_t               cfg_bank0,
  input  cfg_bank_t               cfg_bank1,
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------- decision
  input  logic                    mode_valid,
  input  logic [8:0]              mode_bits,

  // ---------------------------------------------------------- model
  output logic [3:0]              rate_qp,
  output logic [14:0]             rate_fit_limit,
  output logic [6:0]              rate_pad_bits,
  output logic [14:0]             rate_fullness
);

  // ==========================================================================
  // Quantizer of a frame's first block
  // ==========================================================================

  // Block 0 of a frame uses the count for F = 0, which is the number of
  // thresholds that are zero in the frame's bank.
  function automatic logic [3:0] zero_count(input logic [11:0][15:0] thresholds);
    zero_count = '0;
    for (int i = 0; i < 12; i++)
      zero_count = zero_count + 4'(thresholds[i] == '0);
  endfunction

  logic [1:0][3:0] first_qp_bank;

  always_ff @(posedge clk) begin
    first_qp_bank[0] <= zero_count(cfg_bank0.qp_threshold);
    first_qp_bank[1] <= zero_count(cfg_bank1.qp_threshold);
  end

  // ---------------------------------------------------------------- block fields
  logic       block_first;
  logic       block_bank;
  logic [3:0] block_first_qp;
  logic       prepare_valid;

  always_ff @(posedge clk) begin
    if (blk_valid) begin
      block_bank     <= blk.bank;
      block_first_qp <= first_qp_bank[blk.bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      block_first <= 1'b0;
    else if (blk_valid)
      block_first <= blk.frame_first;
  end

  always_ff @(posedge clk) begin
    if (rst)
      prepare_valid <= 1'b0;
    else
      prepare_valid <= blk_valid;
  end

  // ==========================================================================
  // Fit limit and fullness base, ahead of the loop
  // ==========================================================================

  logic [7:0]        target;
  logic [14:0]       fmax;
  logic [11:0][15:0] thresholds;
  logic [14:0]       fullness;
  logic [14:0]       previous;

  assign target     = block_bank ? cfg_bank1.block_bits   : cfg_bank0.block_bits;
  assign fmax       = block_bank ? {cfg_bank1.fmax_words, 7'b0} : {cfg_bank0.fmax_words, 7'b0};
  assign thresholds = block_bank ? cfg_bank1.qp_threshold : cfg_bank0.qp_threshold;
  assign previous   = block_first ? '0 : fullness;

  logic               prepare_clock;
  logic signed [15:0] base;
  logic        [7:0]  pad_base;

  pdsc_clkgate u_prepare_gate (
    .clk     (clk),
    .enable  (prepare_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (prepare_clock)
  );

  // F - T and T - F of the block, and FMAX + T - F for the fit rule
  always_ff @(posedge prepare_clock) begin
    rate_fit_limit <= fmax + 15'(target) - previous;
    base           <= signed'({1'b0, previous}) - signed'(16'(target));
    pad_base       <= target - 8'(previous);
  end

  // ==========================================================================
  // Fullness update, sixth cycle of the loop
  // ==========================================================================

  logic signed [15:0] sum;
  logic               underflow;

  assign sum       = base + signed'(16'(mode_bits));
  assign underflow = sum[15];

  logic fullness_clock;

  pdsc_clkgate u_fullness_gate (
    .clk     (clk),
    .enable  (mode_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (fullness_clock)
  );

  // pad is T - F - B, below T, whenever F + B - T is negative
  always_ff @(posedge fullness_clock) begin
    if (rst) begin
      fullness      <= '0;
      rate_pad_bits <= '0;
    end else begin
      fullness      <= underflow ? '0 : sum[14:0];
      rate_pad_bits <= underflow ? 7'(pad_base - 8'(mode_bits)) : '0;
    end
  end

  assign rate_fullness = fullness;

  // ==========================================================================
  // Thresholds and QP(n+1), seventh and eighth cycles
  // ==========================================================================

  logic        compare_valid;
  logic        count_valid;
  logic [11:0] above;
  logic [3:0]  loop_qp;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      count_valid   <= 1'b0;
    end else begin
      compare_valid <= mode_valid;
      count_valid   <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      above <= '0;
    else if (compare_valid)
      for (int i = 0; i < 12; i++)
        above[i] <= {1'b0, fullness} >= thresholds[i];
  end

  always_ff @(posedge clk) begin
    if (rst)
      loop_qp <= '0;
    else if (count_valid)
      loop_qp <= 4'($countones(above));
  end

  assign rate_qp = block_first ? block_first_qp : loop_qp;

endmodule
