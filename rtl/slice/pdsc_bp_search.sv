// ============================================================================
// pdsc_bp_search.sv : block-prediction candidate search
// ============================================================================

module pdsc_bp_search
  import pdsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_bank_t                cfg_bank0,
  input  cfg_bank_t                cfg_bank1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     pixel_valid,
  input  pixel_t                   pixel,
  input  logic [2:0]               pixel_index,
  input  logic [7:0]               pixel_block,
  input  logic                     pixel_line_zero,
  input  logic                     pixel_bank,
  input  pixel_t                   near_pixel,
  input  pixel_t                   far_pixel,
  output logic                     bp_valid,
  output logic [BP_INDEX_BITS-1:0] bp_index,
  output logic [7:0][29:0]         bp_pred
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Each line holds LINE_CANDIDATES candidates. Its tree reduces them four
  // to one per level to FINALISTS values, and one last node takes the
  // finalists of both lines, so the whole tree takes LEVELS + 1 cycles.
  localparam int LINE_CANDIDATES = BP_CANDIDATES / 2;
  localparam int TREE_DEPTH      = ($clog2(BP_CANDIDATES) + 1) / 2;
  localparam int LEVELS          = TREE_DEPTH - 1;
  localparam int LEVEL_SPAN      = 4 ** LEVELS;
  localparam int FINALISTS       = (LINE_CANDIDATES + LEVEL_SPAN - 1) / LEVEL_SPAN;
  localparam int LEAVES          = FINALISTS * LEVEL_SPAN;
  localparam int POSITION_BITS   = $clog2(LEAVES);
  localparam int EDGE_LIMIT      = (BP_REACH + 7) / 8;
  localparam int EDGE_BITS       = $clog2(EDGE_LIMIT + 1);

  // The window keeps shifting while the tree runs, by at most LAG_LIMIT
  // pixels before the predictor pick, and holds the seven older pixels
  // that the leftmost candidate's block spans.
  localparam int LAG_LIMIT    = TREE_DEPTH + 2;
  localparam int WINDOW       = LINE_CANDIDATES + 7 + LAG_LIMIT;
  localparam int BASE_LIMIT   = LINE_CANDIDATES - 1 + LAG_LIMIT;
  localparam int BASE_BITS    = $clog2(BASE_LIMIT + 1);
  localparam int GROUP        = 8;
  localparam int WINDOW_GATES = (WINDOW + GROUP - 1) / GROUP;
  localparam int LAG_BITS     = $clog2(LAG_LIMIT + 1);

  localparam logic [29:0] REFERENCE_PIXEL = {3{10'd512}};

  // ==========================================================================
  // Block strobes
  // ==========================================================================

  // done[i] is high i cycles after the block's eighth pixel was consumed
  logic [TREE_DEPTH+3:0] done;

  assign done[0] = pixel_valid & (pixel_index == 3'd7);

  always_ff @(posedge clk) begin
    if (rst)
      done[TREE_DEPTH+3:1] <= '0;
    else
      done[TREE_DEPTH+3:1] <= done[TREE_DEPTH+2:0];
  end

  // ==========================================================================
  // Slice edges
  // ==========================================================================

  // Candidates that reach past an edge are excluded. The distances to the
  // edges, in blocks, saturate where every candidate fits.
  logic [7:0]           blocks_per_line;
  logic [7:0]           blocks_right;
  logic [EDGE_BITS-1:0] edge_left;
  logic [EDGE_BITS-1:0] edge_right;
  logic                 block_line_zero;
  logic [EDGE_LIMIT:0]  left_fits;
  logic [EDGE_LIMIT:0]  right_fits;

  assign blocks_per_line = pixel_bank ? cfg_bank1.slice_width[10:3] : cfg_bank0.slice_width[10:3];
  assign blocks_right    = blocks_per_line - 8'd1 - pixel_block;

  always_ff @(posedge clk) begin
    if (done[0]) begin
      edge_left       <= (pixel_block  >= 8'(EDGE_LIMIT)) ? EDGE_BITS'(EDGE_LIMIT) : pixel_block[EDGE_BITS-1:0];
      edge_right      <= (blocks_right >= 8'(EDGE_LIMIT)) ? EDGE_BITS'(EDGE_LIMIT) : blocks_right[EDGE_BITS-1:0];
      block_line_zero <= pixel_line_zero;
    end
  end

  always_comb begin
    for (int d = 0; d <= EDGE_LIMIT; d++) begin
      left_fits[d]  = edge_left  >= EDGE_BITS'(d);
      right_fits[d] = edge_right >= EDGE_BITS'(d);
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Entry i of a window holds the reference pixel at column x + BP_REACH - 1 - i
  // while pixel x is consumed; line 0 is the near line y-1, line 1 the far line y-2.
  logic [1:0][WINDOW-1:0][29:0] window;

  for (genvar line = 0; line < 2; line++) begin : g_window
    for (genvar g = 0; g < WINDOW_GATES; g++) begin : g_group
      localparam int LOW  = g * GROUP;
      localparam int HIGH = (LOW + GROUP > WINDOW) ? WINDOW - 1 : LOW + GROUP - 1;

      localparam int SIZE = HIGH - LOW + 1;

      logic                 window_clock;
      logic [29:0]          entering;
      logic [SIZE-1:0][29:0] entry;

      pdsc_clkgate u_window_gate (
        .clk     (clk),
        .enable  (pixel_valid),
        .reset   (rst),
        .scan_en (scan_en),
        .gclk    (window_clock)
      );

      if (g == 0) begin : g_head
        assign entering = (line == 0) ? near_pixel : far_pixel;
      end else begin : g_tail
        assign entering = window[line][LOW - 1];
      end

      if (SIZE == 1) begin : g_single
        always_ff @(posedge window_clock) begin
          entry <= entering;
        end
      end else begin : g_chain
        always_ff @(posedge window_clock) begin
          entry <= {entry[SIZE-2:0], entering};
        end
      end

      assign window[line][HIGH:LOW] = entry;
    end
  end

  // ==========================================================================
  // Absolute differences
  // ==========================================================================

  // Each component gives |p - r| as its ones' complement magnitude and a
  // sign, to be added back as a carry. The three magnitudes are reduced to
  // a sum and a carry word here so that the accumulator adds four terms.
  logic                                   abs_valid;
  logic [BP_CANDIDATES/4-1:0]             abs_first;
  logic [BP_CANDIDATES-1:0][9:0]          abs_sum;
  logic [BP_CANDIDATES-1:0][10:0]         abs_carry;
  logic [BP_CANDIDATES-1:0][1:0]          abs_sign;

  always_ff @(posedge clk) begin
    if (rst)
      abs_valid <= 1'b0;
    else
      abs_valid <= pixel_valid;
  end

  for (genvar q = 0; q < BP_CANDIDATES / 4; q++) begin : g_abs
    logic abs_clock;

    pdsc_clkgate u_abs_gate (
      .clk     (clk),
      .enable  (pixel_valid),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (abs_clock)
    );

    // One block-start flag for every four accumulators keeps the load of
    // the clear, which sits at the head of their adders, small
    logic first_q;

    always_ff @(posedge abs_clock) begin
      first_q <= pixel_index == 3'd0;
    end

    assign abs_first[q] = first_q;

    for (genvar m = 0; m < 4; m++) begin : g_candidate
      localparam int K    = 4 * q + m;
      localparam int LINE = K / LINE_CANDIDATES;
      localparam int TAP  = LINE_CANDIDATES - 1 - (K % LINE_CANDIDATES);

      logic [2:0][9:0] magnitude;
      logic [2:0]      negative;

      always_comb begin
        for (int c = 0; c < 3; c++) begin
          logic [10:0] difference;

          difference   = {1'b0, pixel[29 - 10 * c -: 10]} - {1'b0, window[LINE][TAP][29 - 10 * c -: 10]};
          negative[c]  = difference[10];
          magnitude[c] = difference[9:0] ^ {10{difference[10]}};
        end
      end

      logic [9:0]  sum_q;
      logic [10:0] carry_q;
      logic [1:0]  sign_q;

      always_ff @(posedge abs_clock) begin
        sum_q   <= magnitude[0] ^ magnitude[1] ^ magnitude[2];
        carry_q <= {(magnitude[0] & magnitude[1]) | (magnitude[0] & magnitude[2]) | (magnitude[1] & magnitude[2]),
                    negative[0]};
        sign_q  <= negative[2:1];
      end

      assign abs_sum[K]   = sum_q;
      assign abs_carry[K] = carry_q;
      assign abs_sign[K]  = sign_q;
    end
  end

  // ==========================================================================
  // SAD accumulators
  // ==========================================================================

  // The terms are compressed to two and added in a prefix adder, because a
  // plain sum of them synthesizes to a longer carry chain.
  function automatic logic [14:0] accumulate(input logic [14:0] base,
                                             input logic [9:0]  sum,
                                             input logic [10:0] carry,
                                             input logic [1:0]  sign);
    logic [14:0] first_sum;
    logic [14:0] first_carry;
    logic [14:0] generate_bits;
    logic [14:0] propagate_bits;
    logic [14:0] group_generate;
    logic [14:0] group_propagate;
    logic [14:0] next_generate;
    logic [14:0] next_propagate;
    logic [14:0] result;

    first_sum     = base ^ 15'(sum) ^ 15'(carry);
    first_carry   = {(base[13:0] & 14'(sum)) | (base[13:0] & 14'(carry)) | (14'(sum) & 14'(carry)), sign[1]};

    generate_bits  = first_sum & first_carry;
    propagate_bits = first_sum ^ first_carry;
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & sign[0]);
    for (int level = 0; level < 4; level++) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int i = 0; i < 15; i++) begin
        if (((i >> level) & 1) == 1) begin
          next_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          next_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    result = propagate_bits ^ {group_generate[13:0], sign[0]};
    return result;
  endfunction

  logic [BP_CANDIDATES-1:0][14:0] sad;

  for (genvar q = 0; q < BP_CANDIDATES / 4; q++) begin : g_sad
    logic sad_clock;

    pdsc_clkgate u_sad_gate (
      .clk     (clk),
      .enable  (abs_valid),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (sad_clock)
    );

    for (genvar m = 0; m < 4; m++) begin : g_candidate
      localparam int K = 4 * q + m;

      logic [14:0] base;
      logic [14:0] total;

      assign base = abs_first[q] ? 15'd0 : total;

      always_ff @(posedge sad_clock) begin
        total <= accumulate(base, abs_sum[K], abs_carry[K], abs_sign[K]);
      end

      assign sad[K] = total;
    end
  end

  // ==========================================================================
  // Minimum trees of the two lines
  // ==========================================================================

  // A value is {excluded, SAD}, so an excluded candidate loses to any other.
  // The inputs of every node are in index order, and a tie goes to the
  // lower input, which gives the lowest index among equal SADs.
  // a <= b as a four-level tree of greater and equal terms
  function automatic logic at_most(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] greater;
    logic [15:0] equal;
    logic [15:0] next_greater;
    logic [15:0] next_equal;

    greater = a & ~b;
    equal   = ~(a ^ b);
    for (int level = 0; level < 4; level++) begin
      next_greater = greater;
      next_equal   = equal;
      for (int i = 0; i < 16; i++) begin
        if ((i % (2 << level)) == 0) begin
          next_greater[i] = greater[i + (1 << level)] | (equal[i + (1 << level)] & greater[i]);
          next_equal[i]   = equal[i + (1 << level)] & equal[i];
        end
      end
      greater = next_greater;
      equal   = next_equal;
    end
    return ~greater[0];
  endfunction

  function automatic logic [1:0] least_of_four(input logic [3:0][15:0] value);
    logic a_b;
    logic a_c;
    logic a_d;
    logic b_c;
    logic b_d;
    logic c_d;

    a_b = at_most(value[0], value[1]);
    a_c = at_most(value[0], value[2]);
    a_d = at_most(value[0], value[3]);
    b_c = at_most(value[1], value[2]);
    b_d = at_most(value[1], value[3]);
    c_d = at_most(value[2], value[3]);
    if (a_b & a_c & a_d)
      return 2'd0;
    else if (~a_b & b_c & b_d)
      return 2'd1;
    else if (~a_c & ~b_c & c_d)
      return 2'd2;
    else
      return 2'd3;
  endfunction

  for (genvar line = 0; line < 2; line++) begin : g_tree
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      localparam int NODES = LEAVES / (4 ** l);

      logic [NODES-1:0][15:0]              value;
      logic [NODES-1:0][POSITION_BITS-1:0] position;

      if (l == 0) begin : g_leaf
        for (genvar k = 0; k < LEAVES; k++) begin : g_candidate
          localparam int OFFSET     = k - BP_REACH;
          localparam int NEED_LEFT  = (OFFSET < 0) ? (7 - OFFSET) / 8 : 0;
          localparam int NEED_RIGHT = (OFFSET > 0) ? (OFFSET + 7) / 8 : 0;

          if (k < LINE_CANDIDATES) begin : g_real
            assign value[k] = {~left_fits[NEED_LEFT] | ~right_fits[NEED_RIGHT],
                               sad[line * LINE_CANDIDATES + k]};
          end else begin : g_pad
            assign value[k] = '1;
          end
          assign position[k] = POSITION_BITS'(k);
        end
      end else begin : g_node
        logic level_clock;

        pdsc_clkgate u_level_gate (
          .clk     (clk),
          .enable  (done[l + 1]),
          .reset   (rst),
          .scan_en (scan_en),
          .gclk    (level_clock)
        );

        for (genvar n = 0; n < NODES; n++) begin : g_node
          logic [3:0][15:0]              child_value;
          logic [3:0][POSITION_BITS-1:0] child_position;
          logic [1:0]                    choice;

          assign child_value    = g_tree[line].g_level[l - 1].value[4 * n +: 4];
          assign child_position = g_tree[line].g_level[l - 1].position[4 * n +: 4];
          assign choice         = least_of_four(child_value);

          always_ff @(posedge level_clock) begin
            value[n]    <= child_value[choice];
            position[n] <= child_position[choice];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Final node
  // ==========================================================================

  logic [LAG_BITS-1:0]           lag;
  logic [LAG_BITS-1:0]           lag_at_pick;
  logic [2*FINALISTS-1:0][15:0]  final_value;
  logic [2*FINALISTS-1:0][POSITION_BITS-1:0] final_position;
  logic [2*FINALISTS-1:0][BASE_BITS-1:0]     final_base;
  logic [$clog2(2*FINALISTS)-1:0]            final_choice;
  logic                          pick_line;
  logic [POSITION_BITS-1:0]      pick_position;
  logic [2:0]                    pick_line_copy;
  logic [2:0][BASE_BITS-1:0]     pick_base;

  // Window shifts since the eighth pixel, counted up to the pick cycle
  always_ff @(posedge clk) begin
    if (done[0])
      lag <= LAG_BITS'(1);
    else
      lag <= lag + LAG_BITS'(pixel_valid);
  end

  assign lag_at_pick = lag + LAG_BITS'(pixel_valid);

  for (genvar f = 0; f < 2 * FINALISTS; f++) begin : g_finalist
    assign final_value[f]    = g_tree[f / FINALISTS].g_level[LEVELS].value[f % FINALISTS];
    assign final_position[f] = g_tree[f / FINALISTS].g_level[LEVELS].position[f % FINALISTS];
    assign final_base[f]     = BASE_BITS'(LINE_CANDIDATES - 1) - BASE_BITS'(final_position[f])
                             + BASE_BITS'(lag_at_pick);
  end

  if (FINALISTS == 1) begin : g_final_two
    assign final_choice = at_most(final_value[0], final_value[1]) ? 1'b0 : 1'b1;
  end else begin : g_final_four
    assign final_choice = least_of_four(final_value);
  end

  always_ff @(posedge clk) begin
    if (done[TREE_DEPTH + 1]) begin
      pick_line      <= 32'(final_choice) >= FINALISTS;
      pick_position  <= final_position[final_choice];
      pick_line_copy <= {3{32'(final_choice) >= FINALISTS}};
      pick_base      <= {3{final_base[final_choice]}};
    end
  end

  // ==========================================================================
  // Predictor pick
  // ==========================================================================

  // Select the line, then shift it down by pick_base in halving steps, so
  // that entries pick_base to pick_base + 7 reach the outputs. Each color
  // component has its own copy of the controls, as one copy would drive
  // some two thousand selects.
  logic [2:0][7:0][9:0] picked;

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic [WINDOW-1:0][9:0] chosen;

    for (genvar i = 0; i < WINDOW; i++) begin : g_line_select
      assign chosen[i] = pick_line_copy[c] ? window[1][i][29 - 10 * c -: 10]
                                           : window[0][i][29 - 10 * c -: 10];
    end

    for (genvar b = BASE_BITS; b >= 0; b--) begin : g_shift
      localparam int WIDTH = (b == BASE_BITS) ? WINDOW : 8 + (2 ** b) - 1;

      logic [WIDTH-1:0][9:0] stage;

      if (b == BASE_BITS) begin : g_input
        assign stage = chosen;
      end else begin : g_step
        localparam int STEP   = 2 ** b;
        localparam int PREV_W = (b + 1 == BASE_BITS) ? WINDOW : 8 + (2 ** (b + 1)) - 1;

        for (genvar i = 0; i < WIDTH; i++) begin : g_entry
          if (i + STEP < PREV_W) begin : g_mux
            assign stage[i] = pick_base[c][b] ? g_shift[b + 1].stage[i + STEP] : g_shift[b + 1].stage[i];
          end else begin : g_pass
            assign stage[i] = g_shift[b + 1].stage[i];
          end
        end
      end
    end

    assign picked[c] = g_shift[0].stage;
  end

  logic                     pred_clock;
  logic [BP_INDEX_BITS-1:0] lowest_valid;

  pdsc_clkgate u_pred_gate (
    .clk     (clk),
    .enable  (done[TREE_DEPTH + 2]),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (pred_clock)
  );

  // On line 0 both references are flat, every valid candidate ties and the
  // lowest one wins. The windows are not used there, so they need no fill
  // after reset.
  assign lowest_valid = (edge_left == EDGE_BITS'(EDGE_LIMIT)) ? '0
                      : BP_INDEX_BITS'(BP_REACH - 8 * int'(edge_left));

  always_ff @(posedge pred_clock) begin
    if (block_line_zero) begin
      bp_index <= lowest_valid;
      bp_pred  <= {8{REFERENCE_PIXEL}};
    end else begin
      bp_index <= pick_line ? BP_INDEX_BITS'(LINE_CANDIDATES + int'(pick_position))
                            : BP_INDEX_BITS'(pick_position);
      for (int j = 0; j < 8; j++)
        bp_pred[j] <= {picked[0][7 - j], picked[1][7 - j], picked[2][7 - j]};
    end
  end

  assign bp_valid = done[TREE_DEPTH + 3];

endmodule
