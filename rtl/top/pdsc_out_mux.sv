// ============================================================================
// pdsc_out_mux.sv : release count and slice interleaving
// ============================================================================

module pdsc_out_mux (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              block_done,
  input  logic              frame_done,
  input  logic [7:0]        block_bits,
  input  logic [5:0]        initial_delay,
  input  logic [7:0]        fmax_words,

  input  logic [3:0]        head_valid,
  input  logic [3:0][127:0] head_data,
  output logic [3:0]        head_take,

  output logic              word_valid,
  output logic [127:0]      word_data,
  input  logic              word_ready
);

  // Word counts run modulo 1,024. Released and not yet taken never exceeds
  // a full rate buffer plus the end padding of one frame, under 512.
  localparam int COUNT_BITS = 10;

  typedef logic [COUNT_BITS-1:0] count_t;

  logic [5:0]  frame_blocks;
  logic        counted;
  logic [6:0]  release_fraction;
  logic [6:0]  frame_fraction;
  logic [7:0]  release_sum;
  logic [7:0]  frame_sum;
  logic        step_valid;
  logic        release_step;
  logic        frame_step;
  logic        first_step;
  logic        last_step;
  logic        round_up;
  count_t      frame_words;
  logic [7:0]  frame_fmax;
  count_t      end_words;
  logic        end_pending;
  count_t      end_total;
  logic        total_ready;
  count_t      frame_base;
  count_t      frame_base_next;
  count_t      release_limit;

  logic [1:0]  slice;
  count_t      word_index;
  logic        released;
  logic        room;
  logic        take;
  logic        word_clk;

  // ---------------------------------------------------------------- release
  // R(b) = floor(max(b - D, 0) x T / 128) grows by at most one word a block
  // because T is at most 128. The frame count adds every carry of N x T / 128
  // and the last block's remainder rounds it up.
  assign counted     = (frame_blocks >= initial_delay);
  assign release_sum = {1'b0, release_fraction} + block_bits;
  assign frame_sum   = {1'b0, frame_fraction} + block_bits;

  // Block step
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_blocks     <= '0;
      release_fraction <= '0;
      frame_fraction   <= '0;
      step_valid       <= 1'b0;
      release_step     <= 1'b0;
      frame_step       <= 1'b0;
      first_step       <= 1'b0;
      last_step        <= 1'b0;
      round_up         <= 1'b0;
    end else begin
      step_valid <= block_done;
      if (block_done) begin
        release_step <= counted & release_sum[7];
        frame_step   <= frame_sum[7];
        first_step   <= (frame_blocks == 6'd0);
        last_step    <= frame_done;
        round_up     <= frame_done & (frame_sum[6:0] != 7'd0);
      end
      if (block_done & frame_done) begin
        frame_blocks     <= '0;
        release_fraction <= '0;
        frame_fraction   <= '0;
      end else if (block_done) begin
        if (frame_blocks != 6'd63) begin
          frame_blocks <= frame_blocks + 6'd1;
        end
        if (counted) begin
          release_fraction <= release_sum[6:0];
        end
        frame_fraction <= frame_sum[6:0];
      end
    end
  end

  // Word step
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_words <= '0;
      frame_fmax  <= '0;
      end_words   <= '0;
      end_pending <= 1'b0;
    end else begin
      end_pending <= step_valid & last_step;
      if (step_valid & last_step) begin
        frame_words <= '0;
        end_words   <= frame_words + COUNT_BITS'(frame_step) + COUNT_BITS'(round_up);
      end else if (step_valid) begin
        frame_words <= frame_words + COUNT_BITS'(frame_step);
      end
      if (step_valid & first_step) begin
        frame_fmax <= fmax_words;
      end
    end
  end

  // Frame end, S = ceil(N x T / 128) + FMAX / 128
  always_ff @(posedge clk) begin
    if (rst) begin
      end_total   <= '0;
      total_ready <= 1'b0;
    end else begin
      total_ready <= end_pending;
      if (end_pending) begin
        end_total <= end_words + COUNT_BITS'(frame_fmax);
      end
    end
  end

  // Release limit, moved to the frame's end once all S words are released
  assign frame_base_next = frame_base + end_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_base    <= '0;
      release_limit <= '0;
    end else if (total_ready) begin
      frame_base    <= frame_base_next;
      release_limit <= frame_base_next;
    end else if (step_valid & ~last_step) begin
      release_limit <= release_limit + COUNT_BITS'(release_step);
    end
  end

  // ------------------------------------------------------------ interleave
  // A slice is visited again only after three takes from the others, eight
  // cycles later at the soonest, so its registered take has cleared its
  // head flag long before.
  assign released = (release_limit != word_index);
  assign room     = ~word_valid | word_ready;
  assign take     = released & head_valid[slice] & room;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice      <= '0;
      word_index <= '0;
      head_take  <= '0;
      word_valid <= 1'b0;
    end else begin
      head_take <= take ? (4'b0001 << slice) : 4'b0000;
      if (take) begin
        slice <= slice + 2'd1;
        if (slice == 2'd3) begin
          word_index <= word_index + COUNT_BITS'(1);
        end
      end
      if (take) begin
        word_valid <= 1'b1;
      end else if (word_ready) begin
        word_valid <= 1'b0;
      end
    end
  end

  pdsc_clkgate u_word_gate (
    .clk     (clk),
    .enable  (take),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      word_data <= '0;
    end else begin
      word_data <= head_data[slice];
    end
  end

endmodule
