// ============================================================================
// pdsc_ich.sv : indexed color history lookup and update
// ============================================================================

module pdsc_ich
  import pdsc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            pixel_valid,
  input  pixel_t          pixel,
  input  logic [2:0]      pixel_index,
  input  logic            pixel_frame_first,
  input  logic            pixel_bank,
  input  logic            fb_valid,
  input  logic            fb_bank,
  input  pixel_t          fb_color,
  output logic            ich_hit,
  output logic [7:0][7:0] ich_code
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SETS        = 128;
  localparam int QUEUE_DEPTH = ICH_LAG;
  localparam int COUNT_BITS  = $clog2(QUEUE_DEPTH + 1);
  localparam int KEY_BITS    = 23;

  function automatic logic [6:0] set_of(input pixel_t color);
    logic [9:0] red;
    logic [9:0] green;
    logic [9:0] blue;
    logic [9:0] hash;

    red   = color[29:20];
    green = color[19:10];
    blue  = color[9:0];
    hash  = red ^ {green[6:0], green[9:7]} ^ {blue[3:0], blue[9:4]};
    return hash[6:0] ^ {4'b0000, hash[9:7]};
  endfunction

  // Within one set, green, blue and the top three bits of red fix the rest
  // of red, so these 23 bits tell two colors of a set apart.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [KEY_BITS-1:0] key_of(input pixel_t color);
    return {color[29:27], color[19:0]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // Block position
  // ==========================================================================

  // A block sees the updates of the blocks ICH_LAG and more before it, so
  // the update of block n - ICH_LAG is committed as block n starts.
  logic                  block_start;
  logic                  frame_clear;
  logic                  commit;
  logic [COUNT_BITS-1:0] blocks_begun;
  logic                  frame_bank;
  logic                  accept;

  assign block_start = pixel_valid & (pixel_index == 3'd0);
  assign frame_clear = block_start & pixel_frame_first;
  assign commit      = block_start & ~pixel_frame_first & (blocks_begun == COUNT_BITS'(ICH_LAG));

  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_begun <= '0;
      frame_bank   <= 1'b0;
    end else if (frame_clear) begin
      blocks_begun <= COUNT_BITS'(1);
      frame_bank   <= pixel_bank;
    end else if (block_start && (blocks_begun != COUNT_BITS'(ICH_LAG))) begin
      blocks_begun <= blocks_begun + COUNT_BITS'(1);
    end
  end

  // An update of the frame before is dropped once the next frame has begun
  assign accept = fb_valid & (fb_bank == (frame_clear ? pixel_bank : frame_bank));

  // ==========================================================================
  // Update queue
  // ==========================================================================

  logic [QUEUE_DEPTH-1:0][29:0] queue_color;
  logic [QUEUE_DEPTH-1:0][6:0]  queue_set;
  logic [COUNT_BITS-1:0]        queue_count;
  logic [COUNT_BITS-1:0]        queue_kept;
  logic                         head_present;

  assign queue_kept = queue_count - COUNT_BITS'(commit);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else if (frame_clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_kept + COUNT_BITS'(accept);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (accept && (COUNT_BITS'(i) == queue_kept)) begin
        queue_color[i] <= fb_color;
        queue_set[i]   <= set_of(fb_color);
      end else if (commit && (i < QUEUE_DEPTH - 1)) begin
        queue_color[i] <= queue_color[i + 1];
        queue_set[i]   <= queue_set[i + 1];
      end
    end
  end

  // ==========================================================================
  // Valid, replacement and most recent color of each set
  // ==========================================================================

  // After any update the way that replace does not name holds the set's last
  // update color. An update equal to it changes nothing, and any other one
  // writes the named way: a color already there is rewritten in place and
  // only the replacement bit moves, as the update rule asks, so the update
  // never has to read the macro.
  logic [SETS-1:0][1:0]          valid;
  logic [SETS-1:0]               replace;
  logic [SETS-1:0][KEY_BITS-1:0] recent;
  logic                          effect_write;
  logic                          effect_way;
  logic [6:0]                    effect_set;
  logic [29:0]                   effect_color;
  logic                          head_way;
  logic                          head_repeat;
  logic [3:0][KEY_BITS-1:0]      effect_key;

  assign head_way    = replace[queue_set[0]];
  assign head_repeat = valid[queue_set[0]][~head_way] & (recent[queue_set[0]] == key_of(queue_color[0]));

  always_ff @(posedge clk) begin
    effect_write <= ~head_repeat;
    effect_way   <= head_way;
    effect_set   <= queue_set[0];
    effect_color <= queue_color[0];
    effect_key   <= {4{key_of(queue_color[0])}};
  end

  always_ff @(posedge clk) begin
    if (rst)
      head_present <= 1'b0;
    else
      head_present <= queue_count != '0;
  end

  // Each copy of the key feeds a quarter of the sets
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic set_write;
    logic set_clock;
    logic [1:0] valid_q;
    logic       replace_q;
    logic [KEY_BITS-1:0] recent_q;

    assign set_write = commit & effect_write & (effect_set == 7'(s));

    pdsc_clkgate u_set_gate (
      .clk     (clk),
      .enable  (set_write | frame_clear),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (set_clock)
    );

    // A frame start empties every set, and every way reads as invalid
    always_ff @(posedge set_clock) begin
      recent_q <= effect_key[s / 32];
      if (rst | frame_clear) begin
        valid_q   <= 2'b00;
        replace_q <= 1'b0;
      end else begin
        valid_q[effect_way] <= 1'b1;
        replace_q           <= ~effect_way;
      end
    end

    assign valid[s]   = valid_q;
    assign replace[s] = replace_q;
    assign recent[s]  = recent_q;
  end

  // ==========================================================================
  // History macro
  // ==========================================================================

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0] write_mask;

  assign write_mask = effect_way ? {32'hffff_ffff, 32'h0} : {32'h0, 32'hffff_ffff};

  pdsc_sram_2p128x64 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .re      (pixel_valid),
    .raddr   (set_of(pixel)),
    .rdata   (read_data),
    .we      (commit & effect_write),
    .waddr   (effect_set),
    .wmask   (write_mask),
    .wdata   ({2'b00, effect_color, 2'b00, effect_color})
  );

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic        look_valid;
  logic [2:0]  look_index;
  logic [29:0] look_color;
  logic [6:0]  look_set;
  logic        last_write;
  logic        last_way;
  logic [6:0]  last_set;
  logic [29:0] last_color;

  always_ff @(posedge clk) begin
    if (rst)
      look_valid <= 1'b0;
    else
      look_valid <= pixel_valid;
  end

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      look_index <= pixel_index;
      look_color <= pixel;
      look_set   <= set_of(pixel);
    end
  end

  // The first lookup of a block reads the macro in the cycle of the commit
  // and gets the old word, so the last commit is forwarded to the compare.
  always_ff @(posedge clk) begin
    if (rst | frame_clear) begin
      last_write <= 1'b0;
    end else if (commit) begin
      last_write <= effect_write;
      last_way   <= effect_way;
      last_set   <= effect_set;
      last_color <= effect_color;
    end
  end

  logic [1:0][29:0] way_color;
  logic [1:0]       way_hit;
  logic [7:0]       code;

  always_comb begin
    way_color[0] = read_data[29:0];
    way_color[1] = read_data[61:32];
    if (last_write && (last_set == look_set))
      way_color[last_way] = last_color;
    for (int w = 0; w < 2; w++)
      way_hit[w] = valid[look_set][w] & (way_color[w] == look_color);
  end

  assign code = {look_set, way_hit[1]};

  // ==========================================================================
  // Block result
  // ==========================================================================

  logic             code_clock;
  logic [6:0][7:0]  code_shift;
  logic             all_hit;
  logic             result_clock;
  logic             block_done;

  assign block_done = look_valid & (look_index == 3'd7);

  pdsc_clkgate u_code_gate (
    .clk     (clk),
    .enable  (look_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (code_clock)
  );

  always_ff @(posedge code_clock) begin
    code_shift <= {code_shift[5:0], code};
    all_hit    <= ((look_index == 3'd0) | all_hit) & (|way_hit);
  end

  pdsc_clkgate u_result_gate (
    .clk     (clk),
    .enable  (block_done),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (result_clock)
  );

  always_ff @(posedge result_clock) begin
    for (int j = 0; j < 7; j++)
      ich_code[j] <= code_shift[6 - j];
    ich_code[7] <= code;
    ich_hit     <= all_hit & (|way_hit);
  end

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
      assert (!(commit && !head_present))
        else $error("history update of block n-3 missing when block n starts");
      assert (!(accept && (queue_kept == COUNT_BITS'(QUEUE_DEPTH))))
        else $error("history update queue overflow");
    end
  end

endmodule
