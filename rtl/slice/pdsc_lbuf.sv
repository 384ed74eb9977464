// ============================================================================
// pdsc_lbuf.sv : reconstructed line buffer of the two lines above
// ============================================================================

module pdsc_lbuf
  import pdsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_bank_t        cfg_bank0,
  input  cfg_bank_t        cfg_bank1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             pixel_valid,
  output pixel_t           near_pixel,
  output pixel_t           far_pixel,
  input  logic             fb_valid,
  input  logic             fb_frame_first,
  input  logic             fb_line_first,
  input  logic [7:0][29:0] fb_pix
);

  // ==========================================================================
  // Access slots
  // ==========================================================================

  // Slot 0 decides a fetch, the near line y-1 is read in slot 1, the far
  // line y-2 in slot 2 and line y is written in slot 3, so no macro is
  // asked for two accesses in one cycle.
  localparam int ENTRIES = 3;

  localparam logic [29:0] REFERENCE_PIXEL = {3{10'd512}};

  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (rst)
      slot <= 2'd0;
    else
      slot <= slot + 2'd1;
  end

  // ==========================================================================
  // Write of line y
  // ==========================================================================

  logic             store_clock;
  logic [7:0][29:0] store_pix;
  logic [1:0]       store_left;
  logic             store_half;
  logic             store_pair;
  logic [8:0]       store_word;
  logic             write_now;

  pdsc_clkgate u_store_gate (
    .clk     (clk),
    .enable  (fb_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_pix <= fb_pix;
  end

  // Lines alternate between the pairs, starting with pair 0 at line 0. A
  // block can arrive in the cycle that writes the last word of the one
  // before, which reads the words before they are replaced.
  always_ff @(posedge clk) begin
    if (rst) begin
      store_left <= 2'd0;
      store_half <= 1'b0;
      store_pair <= 1'b0;
      store_word <= '0;
    end else if (fb_valid) begin
      store_left <= 2'd2;
      store_half <= 1'b0;
      if (fb_line_first) begin
        store_pair <= fb_frame_first ? 1'b0 : ~store_pair;
        store_word <= '0;
      end else begin
        store_word <= store_word + 9'd2;
      end
    end else if (write_now) begin
      store_left <= store_left - 2'd1;
      store_half <= 1'b1;
    end
  end

  assign write_now = (slot == 2'd2) & (store_left != 2'd0);

  // ==========================================================================
  // Fetch of lines y-1 and y-2
  // ==========================================================================

  // The fetch position runs BP_REACH pixels ahead of the pixel being coded,
  // plus what waits in the entries, and steps through every line of every
  // frame in order. Lines 0 and 1 of a frame take the reference value and
  // are never read.
  logic [11:0]               fetch_line;
  logic [8:0]                fetch_word;
  logic                      fetch_bank;
  logic [8:0]                last_word;
  logic [11:0]               last_line;
  logic [1:0]                fill;
  logic [1:0]                head;
  logic [1:0]                tail;
  logic [1:0]                lane;
  logic                      allocate;
  logic                      release_entry;
  logic [ENTRIES-1:0]        ready;
  logic [ENTRIES-1:0]        near_flat;
  logic [ENTRIES-1:0]        far_flat;
  logic                      group_active;
  logic [1:0]                group_entry;
  logic                      group_near_read;
  logic                      group_far_read;
  logic                      group_far_pair;
  logic [8:0]                group_word;
  logic                      near_pair;

  // The limits follow the bank a cycle late, which the four cycles between
  // fetches cover.
  always_ff @(posedge clk) begin
    last_word <= (fetch_bank ? cfg_bank1.slice_width[10:2] : cfg_bank0.slice_width[10:2]) - 9'd1;
    last_line <= (fetch_bank ? cfg_bank1.picture_height : cfg_bank0.picture_height) - 12'd1;
  end
  assign near_pair   = ~fetch_line[0];

  assign allocate      = (slot == 2'd0) & (fill != 2'(ENTRIES));
  assign release_entry = pixel_valid & (lane == 2'd3);

  function automatic logic [1:0] next_entry(input logic [1:0] entry);
    return (entry == 2'(ENTRIES - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // Reset leaves three flat entries of line 0, aligned so that the first
  // pixel consumed takes reference column BP_REACH
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_line <= '0;
      fetch_word <= 9'(BP_REACH / 4 + ENTRIES);
      fetch_bank <= 1'b0;
      fill       <= 2'(ENTRIES);
      head       <= 2'd0;
      tail       <= 2'd0;
      lane       <= 2'(BP_REACH % 4);
    end else begin
      if (allocate) begin
        tail <= next_entry(tail);
        if (fetch_word == last_word) begin
          fetch_word <= '0;
          if (fetch_line == last_line) begin
            fetch_line <= '0;
            fetch_bank <= ~fetch_bank;
          end else begin
            fetch_line <= fetch_line + 12'd1;
          end
        end else begin
          fetch_word <= fetch_word + 9'd1;
        end
      end
      if (pixel_valid) begin
        lane <= lane + 2'd1;
        if (release_entry)
          head <= next_entry(head);
      end
      fill <= fill + 2'(allocate) - 2'(release_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready        <= '1;
      near_flat    <= '1;
      far_flat     <= '1;
      group_active <= 1'b0;
    end else begin
      if (allocate) begin
        ready[tail]     <= 1'b0;
        near_flat[tail] <= fetch_line == 12'd0;
        far_flat[tail]  <= fetch_line[11:1] == 11'd0;
        group_active    <= 1'b1;
      end else if (slot == 2'd3) begin
        group_active    <= 1'b0;
      end
      if ((slot == 2'd3) & group_active)
        ready[group_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      group_entry     <= tail;
      group_near_read <= fetch_line != 12'd0;
      group_far_read  <= fetch_line[11:1] != 11'd0;
      group_far_pair  <= fetch_line[0];
      group_word      <= fetch_word;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macro 2p + w of pair p holds the words whose address has bit 0 = w, so
  // the two words of one block go to the two macros of its pair
  logic [3:0]         ram_ce;
  logic [3:0]         ram_we;
  logic [1:0][7:0]    ram_addr;
  logic [1:0][127:0]  ram_wdata;
  logic [3:0][127:0]  ram_rdata;
  logic [1:0]         read_macro;
  logic [127:0]       write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      ram_ce <= '0;
      ram_we <= '0;
      if (allocate & (fetch_line != 12'd0))
        ram_ce[{near_pair, fetch_word[0]}] <= 1'b1;
      if ((slot == 2'd1) & group_active & group_far_read)
        ram_ce[{group_far_pair, group_word[0]}] <= 1'b1;
      if (write_now) begin
        ram_ce[{store_pair, store_half}] <= 1'b1;
        ram_we[{store_pair, store_half}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate)
      ram_addr[near_pair] <= fetch_word[8:1];
    if (slot == 2'd1)
      ram_addr[group_far_pair] <= group_word[8:1];
    if (write_now)
      ram_addr[store_pair] <= store_word[8:1];
  end

  always_comb begin
    for (int lane_index = 0; lane_index < 4; lane_index++)
      write_word[32 * lane_index +: 32] = {2'b00, store_pix[4 * int'(store_half) + lane_index]};
  end

  // The word changes only with the stored block and its half, so these
  // registers load every cycle and need no enable.
  always_ff @(posedge clk) begin
    ram_wdata <= {write_word, write_word};
  end

  pdsc_sram_sp256x128 u_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we[0]),
    .addr    (ram_addr[0]),
    .wdata   (ram_wdata[0]),
    .rdata   (ram_rdata[0])
  );

  pdsc_sram_sp256x128 u_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we[1]),
    .addr    (ram_addr[0]),
    .wdata   (ram_wdata[0]),
    .rdata   (ram_rdata[1])
  );

  pdsc_sram_sp256x128 u_ram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[2]),
    .we      (ram_we[2]),
    .addr    (ram_addr[1]),
    .wdata   (ram_wdata[1]),
    .rdata   (ram_rdata[2])
  );

  pdsc_sram_sp256x128 u_ram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[3]),
    .we      (ram_we[3]),
    .addr    (ram_addr[1]),
    .wdata   (ram_wdata[1]),
    .rdata   (ram_rdata[3])
  );

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The near word returns in slot 2 and the far word in slot 3
  logic [ENTRIES-1:0][127:0] near_word;
  logic [ENTRIES-1:0][127:0] far_word;
  logic                      capture_near;
  logic                      capture_far;

  assign read_macro   = (slot == 2'd2) ? {~group_far_pair, group_word[0]}
                                       : {group_far_pair, group_word[0]};
  assign capture_near = (slot == 2'd2) & group_active & group_near_read;
  assign capture_far  = (slot == 2'd3) & group_active & group_far_read;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic near_clock;
    logic far_clock;

    pdsc_clkgate u_near_gate (
      .clk     (clk),
      .enable  (capture_near & (group_entry == 2'(e))),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (near_clock)
    );

    pdsc_clkgate u_far_gate (
      .clk     (clk),
      .enable  (capture_far & (group_entry == 2'(e))),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (far_clock)
    );

    logic [127:0] near_q;
    logic [127:0] far_q;

    always_ff @(posedge near_clock) begin
      near_q <= ram_rdata[read_macro];
    end

    always_ff @(posedge far_clock) begin
      far_q <= ram_rdata[read_macro];
    end

    assign near_word[e] = near_q;
    assign far_word[e]  = far_q;
  end

  // ==========================================================================
  // Pixel outputs
  // ==========================================================================

  pixel_t near_stored;
  pixel_t far_stored;

  assign near_stored = near_word[head][32 * int'(lane) +: 30];
  assign far_stored  = far_word[head][32 * int'(lane) +: 30];
  assign near_pixel  = near_flat[head] ? REFERENCE_PIXEL : near_stored;
  assign far_pixel   = far_flat[head]  ? REFERENCE_PIXEL : far_stored;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start once a reset has been seen, because a random start
  // state breaks their invariants before that.
  // verilator lint_off PROCASSINIT
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert (!(pixel_valid && !ready[head]))
        else $error("line buffer entry consumed before its words returned");
      assert (!(fb_valid && (store_left != 2'd0) && !(write_now && (store_left == 2'd1))))
        else $error("line buffer write of a block still pending at the next block");
    end
  end

endmodule
