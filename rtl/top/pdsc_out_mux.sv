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

  // Word counts run modulo 4,096. Released and not yet taken never exceeds
  // a full rate buffer plus the end padding of one frame.
  localparam int COUNT_BITS = 12;

  typedef logic [COUNT_BITS-1:0] count_t;

  logic [5:0]  frame_blocks;
  logic [6:0]  release_fraction;
  logic [6:0]  frame_fraction;
  count_t      frame_words;
  logic [7:0]  release_sum;
  logic [7:0]  frame_sum;
  count_t      end_words;
  logic        end_pending;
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
  // because T is at most 128. The frame sum gives ceil(N x T / 128) at the
  // frame's last block, and S adds FMAX / 128 to it.
  assign release_sum = {1'b0, release_fraction} + block_bits;
  assign frame_sum   = {1'b0, frame_fraction} + block_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_blocks     <= '0;
      release_fraction <= '0;
      frame_fraction   <= '0;
      frame_words      <= '0;
      end_words        <= '0;
      end_pending      <= 1'b0;
    end else begin
      end_pending <= block_done & frame_done;
      if (block_done & frame_done) begin
        frame_blocks     <= '0;
        release_fraction <= '0;
        frame_fraction   <= '0;
        frame_words      <= '0;
        end_words        <= frame_words + COUNT_BITS'(frame_sum[7])
                            + COUNT_BITS'(frame_sum[6:0] != 7'd0) + COUNT_BITS'(fmax_words);
      end else if (block_done) begin
        if (frame_blocks != 6'd63) begin
          frame_blocks <= frame_blocks + 6'd1;
        end
        if (frame_blocks >= initial_delay) begin
          release_fraction <= release_sum[6:0];
        end
        frame_fraction <= frame_sum[6:0];
        frame_words    <= frame_words + COUNT_BITS'(frame_sum[7]);
      end
    end
  end

  assign frame_base_next = frame_base + end_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_base    <= '0;
      release_limit <= '0;
    end else if (end_pending) begin
      frame_base    <= frame_base_next;
      release_limit <= frame_base_next;
    end else if (block_done & ~frame_done & (frame_blocks >= initial_delay)) begin
      release_limit <= release_limit + COUNT_BITS'(release_sum[7]);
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
