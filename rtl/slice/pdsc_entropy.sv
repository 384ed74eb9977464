// ============================================================================
// pdsc_entropy.sv : symbol coding, packing and output credits
// ============================================================================

module pdsc_entropy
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

  // ---------------------------------------------------------- symbols
  input  logic [2:0][7:0][10:0]   quant_transform_value,
  input  logic [2:0][7:0][10:0]   quant_prediction_value,
  input  logic [2:0][3:0]         bitcost_dc_width,
  input  logic [2:0][3:0]         bitcost_ac_width,
  input  logic [2:0][3:0]         bitcost_residual_width,
  input  logic                    mode_valid,
  input  logic [1:0]              mode_code,
  input  logic [6:0]              rate_pad_bits,
  input  logic [14:0]             rate_fullness,
  input  logic [2:0][9:0]         recon_mean,

  // ---------------------------------------------------------- flow control
  input  logic                    frame_end_seen,
  input  logic [8:0]              rb_level,
  output logic                    px_ready,

  // ---------------------------------------------------------- words out
  output logic                    cw_valid,
  output logic [127:0]            cw_data
);

  // ---------------------------------------------------------------- codes
  localparam logic [1:0] MODE_TRANSFORM  = 2'd0;
  localparam logic [1:0] MODE_PREDICTION = 2'd1;
  localparam logic [1:0] MODE_HISTORY    = 2'd2;

  localparam int         PREFIX_BITS     = 2 + BP_INDEX_BITS;
  localparam logic [9:0] CREDIT_LIMIT    = 10'(RB_WORDS - CREDIT_WORDS);

  // ==========================================================================
  // Block fields and item schedule
  // ==========================================================================

  // The symbols are read in place from the quantizer, the cost unit and the
  // reconstruction. Each holds them until the next block's own stage, which
  // comes at least eight cycles later, so every read below falls inside it.

  logic [BP_INDEX_BITS-1:0] block_index;
  logic [7:0][7:0]          block_codes;
  logic                     block_last;
  logic                     block_bank;

  always_ff @(posedge clk) begin
    if (blk_valid) begin
      block_index <= blk.bp_index;
      block_codes <= blk.ich_code;
      block_last  <= blk.frame_last;
      block_bank  <= blk.bank;
    end
  end

  logic       tail_last;
  logic       tail_bank;
  logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (mode_valid) begin
      tail_last <= block_last;
      tail_bank <= block_bank;
    end
  end

  // phase[k] is high k + 1 cycles after the decision
  always_ff @(posedge clk) begin
    if (rst)
      phase <= '0;
    else
      phase <= {phase[4:0], mode_valid};
  end

  // ==========================================================================
  // Component code, first assembly stage
  // ==========================================================================

  // Every mode is put in one form, a header, value 0 in w0 bits and values
  // 1 to 7 in w1 bits, so one tree assembles a component a cycle.

  logic [1:0]        component;
  logic [7:0][10:0]  values;
  logic [3:0]        first_width;
  logic [3:0]        rest_width;
  logic [7:0]        header;
  logic [3:0]        header_length;

  assign component = phase[1] ? 2'd2 : phase[0] ? 2'd1 : 2'd0;

  always_comb begin
    values        = '0;
    first_width   = '0;
    rest_width    = '0;
    header        = '0;
    header_length = '0;
    case (mode_code)
      MODE_TRANSFORM: begin
        values        = quant_transform_value[component];
        first_width   = bitcost_dc_width[component];
        rest_width    = bitcost_ac_width[component];
        header        = {bitcost_dc_width[component], bitcost_ac_width[component]};
        header_length = 4'd8;
      end
      MODE_PREDICTION: begin
        values        = quant_prediction_value[component];
        first_width   = bitcost_residual_width[component];
        rest_width    = bitcost_residual_width[component];
        header        = {4'd0, bitcost_residual_width[component]};
        header_length = 4'd4;
      end
      MODE_HISTORY: begin
        if (component == 2'd0) begin
          for (int k = 0; k < 8; k++)
            values[k] = {3'b0, block_codes[k]};
          first_width = 4'd8;
          rest_width  = 4'd8;
        end
      end
      default: begin
        values[0]   = {1'b0, recon_mean[component]};
        first_width = 4'd10;
      end
    endcase
  end

  logic [7:0][10:0]  masked;
  logic [3:0][21:0]  pair_next;
  logic [6:0]        value_length_next;

  always_comb begin
    masked[0] = values[0] & ~(11'h7ff << first_width);
    for (int k = 1; k < 8; k++)
      masked[k] = values[k] & ~(11'h7ff << rest_width);
    for (int i = 0; i < 4; i++)
      pair_next[i] = (22'(masked[2 * i]) << rest_width) | 22'(masked[2 * i + 1]);
    value_length_next = 7'(first_width) + 7'(7 * rest_width);
  end

  logic              pair_clock;
  logic [3:0][21:0]  pair;
  logic [3:0]        pair_width;
  logic [7:0]        pair_header;
  logic [6:0]        pair_value_length;
  logic [6:0]        pair_length;

  pdsc_clkgate u_pair_gate (
    .clk     (clk),
    .enable  (mode_valid | phase[0] | phase[1]),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair              <= pair_next;
    pair_width        <= rest_width;
    pair_header       <= header;
    pair_value_length <= value_length_next;
    pair_length       <= 7'(header_length) + value_length_next;
  end

  // ---------------------------------------------------------------- quads
  logic [1:0][43:0]  quad_next;

  always_comb begin
    for (int i = 0; i < 2; i++)
      quad_next[i] = (44'(pair[2 * i]) << {pair_width, 1'b0}) | 44'(pair[2 * i + 1]);
  end

  logic              quad_clock;
  logic [1:0][43:0]  quad;
  logic [3:0]        quad_width;
  logic [7:0]        quad_header;
  logic [6:0]        quad_value_length;
  logic [6:0]        quad_length;

  pdsc_clkgate u_quad_gate (
    .clk     (clk),
    .enable  (phase[0] | phase[1] | phase[2]),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (quad_clock)
  );

  always_ff @(posedge quad_clock) begin
    quad              <= quad_next;
    quad_width        <= pair_width;
    quad_header       <= pair_header;
    quad_value_length <= pair_value_length;
    quad_length       <= pair_length;
  end

  // ---------------------------------------------------------------- whole component
  logic [87:0] body;
  logic [95:0] chunk;

  assign body  = (88'(quad[0]) << {quad_width, 2'b00}) | 88'(quad[1]);
  assign chunk = (96'(quad_header) << quad_value_length) | 96'(body);

  // ==========================================================================
  // Item register
  // ==========================================================================

  // An item is 96 bits or less, so it completes one word at most. Its end
  // position is formed as it loads, from the end of the item ahead of it.

  logic              item_valid;
  logic              item_flush;
  logic [95:0]       item_data;
  logic [7:0]        item_end;
  logic [6:0]        position;

  logic              load_prefix;
  logic              load_chunk;
  logic              load_pad;
  logic              load_flush;
  logic              load;
  logic [95:0]       load_data;
  logic [6:0]        load_length;
  logic [6:0]        position_after;

  assign load_prefix    = phase[0];
  assign load_chunk     = phase[1] | phase[2] | phase[3];
  assign load_pad       = phase[4];
  assign load_flush     = phase[5] & tail_last;
  assign load           = load_prefix | load_chunk | load_pad | load_flush;
  assign position_after = item_valid ? item_end[6:0] : position;

  always_comb begin
    load_data   = '0;
    load_length = '0;
    if (load_prefix) begin
      if (mode_code == MODE_PREDICTION) begin
        load_data   = 96'({mode_code, block_index});
        load_length = 7'(PREFIX_BITS);
      end else begin
        load_data   = 96'(mode_code);
        load_length = 7'd2;
      end
    end
    if (load_chunk) begin
      load_data   = chunk;
      load_length = quad_length;
    end
    if (load_pad)
      load_length = rate_pad_bits;
  end

  logic item_clock;

  pdsc_clkgate u_item_gate (
    .clk     (clk),
    .enable  (load),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (item_clock)
  );

  always_ff @(posedge item_clock) begin
    item_data  <= load_data;
    item_flush <= load_flush;
    if (load_flush)
      item_end <= {position_after != '0, 7'b0};
    else
      item_end <= {1'b0, position_after} + {1'b0, load_length};
  end

  always_ff @(posedge clk) begin
    if (rst)
      item_valid <= 1'b0;
    else
      item_valid <= load;
  end

  // ==========================================================================
  // Packer
  // ==========================================================================

  // open word MSB first, item placed behind it
  logic [127:0] open_word;
  logic [223:0] placed;
  logic [223:0] window;
  logic         word_done;

  assign placed    = 224'({item_data, 224'b0} >> item_end);
  assign window    = {open_word, 96'b0} | placed;
  assign word_done = item_valid & item_end[7];

  logic open_clock;

  pdsc_clkgate u_open_gate (
    .clk     (clk),
    .enable  (item_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (open_clock)
  );

  always_ff @(posedge open_clock) begin
    if (rst) begin
      open_word <= '0;
      position  <= '0;
    end else begin
      open_word <= item_end[7] ? {window[95:0], 32'b0} : window[223:96];
      position  <= item_end[6:0];
    end
  end

  // ---------------------------------------------------------------- end padding
  // After the flush the frame still needs FMAX/128 - floor((F + fill)/128)
  // zero words, where fill is the flush length. With F = 128a + b that is
  // fmax_words - a, less one when b + fill reaches 128, which is b >= pos.
  logic [7:0] fmax_words;
  logic       fill_carry;
  logic [7:0] end_words;

  assign fmax_words = tail_bank ? cfg_bank1.fmax_words : cfg_bank0.fmax_words;
  assign fill_carry = (position != '0) & (rate_fullness[6:0] >= position);
  assign end_words  = fmax_words - rate_fullness[14:7] - 8'(fill_carry);

  // ==========================================================================
  // Output queue and port
  // ==========================================================================

  // Queue depth. While px_ready is high, the free space less the queued word
  // and the end padding is at least CREDIT_WORDS. After it falls the slice
  // still codes the block that the beats in flight complete, one in the
  // search pipeline and two in the rate loop and packer, at most 3 words
  // each, and a flush word: 13 words. These always find free space, so a
  // word waits only for the port, which takes one a cycle as the packer
  // gives one a cycle at most. One entry is therefore enough.

  logic         queued_valid;
  logic [127:0] queued_word;
  logic [8:0]   level;
  logic         sent_now;
  logic [2:0]   sent;
  logic [2:0]   unseen;
  logic         room;
  logic         emit;
  logic         take_queued;
  logic [7:0]   end_left;
  logic         end_armed;
  logic         end_pending;
  logic         end_done;
  logic         ready_next;
  logic         ready;

  // words on the port in this cycle and the three before are not in level yet
  assign unseen      = 3'(sent_now) + 3'(sent[0]) + 3'(sent[1]) + 3'(sent[2]);
  assign room        = 10'(level) + 10'(unseen) < 10'(RB_WORDS);
  assign take_queued = room & queued_valid;
  assign emit        = room & (queued_valid | (end_left != '0));
  assign end_done    = end_armed & ~queued_valid & (end_left == '0);
  assign ready_next  = ~end_pending & ~frame_end_seen
                     & (10'(level) + 10'(unseen) + 10'(queued_valid) + 10'(end_left) <= CREDIT_LIMIT);

  logic queue_clock;

  pdsc_clkgate u_queue_gate (
    .clk     (clk),
    .enable  (word_done),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queued_word <= window[223:96];
  end

  always_ff @(posedge clk) begin
    if (rst)
      queued_valid <= 1'b0;
    else
      queued_valid <= word_done | (queued_valid & ~take_queued);
  end

  // ---------------------------------------------------------------- end padding count
  always_ff @(posedge clk) begin
    if (rst) begin
      end_left    <= '0;
      end_armed   <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      if (item_valid & item_flush)
        end_left <= end_words;
      else if (emit & ~queued_valid)
        end_left <= end_left - 8'd1;
      end_armed   <= (item_valid & item_flush) | (end_armed & ~end_done);
      end_pending <= frame_end_seen | (end_pending & ~end_done);
    end
  end

  // ---------------------------------------------------------------- port registers
  logic port_clock;

  pdsc_clkgate u_port_gate (
    .clk     (clk),
    .enable  (emit),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    cw_data <= queued_valid ? queued_word : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level    <= '0;
      sent_now <= 1'b0;
      sent     <= '0;
      ready    <= 1'b1;
    end else begin
      level    <= rb_level;
      sent_now <= emit;
      sent     <= {sent[1:0], sent_now};
      ready    <= ready_next;
    end
  end

  assign cw_valid = sent_now & ~rst;
  assign px_ready = ready & ~rst;

endmodule
