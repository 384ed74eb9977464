// ============================================================================
// pdsc_tb.sv : self-checking testbench of pdsc_top
// ============================================================================

`timescale 1ns/1ps

module pdsc_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // ------------------------------------------------------------- vectors
  localparam int     MAX_BEATS     = 1 << 18;
  localparam int     MAX_WORDS     = 1 << 18;

  // ------------------------------------------------------------- reset
  localparam longint RESET_CYCLES  = 8;
  localparam longint RESET_LATENCY = 5;
  localparam int     RESET_WIDTH   = 480;
  localparam int     RESET_HEIGHT  = 1080;

  // ------------------------------------------------------------- pix_ready holds
  localparam longint CONFIG_SETTLE = 4;
  localparam longint CHAIN_SETTLE  = 32;
  localparam int     HOLD_RELEASE  = 4;

  // ------------------------------------------------------------- blanking
  localparam int     VERTICAL_BLANKING = 64;

  // ------------------------------------------------------------- watchdogs
  localparam int     IDLE_LIMIT    = 4096;
  localparam int     TAIL_CYCLES   = 256;
  localparam int     REACH_LIMIT   = 4096;

  // ------------------------------------------------------------- reset kinds
  localparam int     NO_RESET      = 0;
  localparam int     MID_RESET     = 1;
  localparam int     STALLED_RESET = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic [119:0] pix_data  = '0;
  logic         pix_sof   = 1'b0;
  logic         pix_eol   = 1'b0;
  logic         pix_valid = 1'b0;
  wire          pix_ready;
  wire  [127:0] out_data;
  wire          out_valid;
  logic         out_ready = 1'b0;
  logic         scan_en   = 1'b0;
  logic [35:0]  scan_in   = '0;
  wire  [35:0]  scan_out;

  pdsc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eol   (pix_eol),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Rates are chances in 1024: a gap before a beat, a stall per cycle
  string       test_name        = "workload";
  string       case_name        = "";
  int unsigned seed             = 1;
  real         period_ns        = 0.68;
  int          gap_rate         = 0;
  int          gap_longest      = 0;
  int          stall_rate       = 0;
  int          stall_long_share = 0;
  int          stall_longest    = 0;
  int          reset_kind       = NO_RESET;
  bit          steady_link      = 1'b0;
  bit          print_figure     = 1'b0;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0] beats       [0:MAX_BEATS-1];
  logic [127:0] words       [0:MAX_WORDS-1];
  logic [31:0]  case_length [0:1];
  bit           opens_frame [0:MAX_BEATS-1];
  bit           closes_frame[0:MAX_BEATS-1];
  int           beat_count  = 0;
  int           word_count  = 0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint      cycle              = 0;
  longint      cycle_limit        = 0;
  longint      act_edge           = RESET_LATENCY;
  longint      release_edge       = RESET_CYCLES + RESET_LATENCY;
  longint      first_release_edge = RESET_CYCLES + RESET_LATENCY;
  bit          resetting          = 1'b0;
  bit          link_hold          = 1'b0;
  bit          finished           = 1'b0;

  int          beat_index         = 0;
  int          word_index         = 0;
  int          gap_left           = 0;
  int          stall_left         = 0;
  int          idle_cycles        = 0;
  int          tail_left          = TAIL_CYCLES;
  bit          inside_frame       = 1'b0;
  longint      last_config_edge   = -100;
  longint      frame_open_edge    = 0;
  longint      hold_allowance     = 0;
  longint      longest_hold       = 0;
  int          configs_in_flight  = 0;
  bit          start_hold         = 1'b0;
  int          ready_run          = 0;
  bit          out_held           = 1'b0;
  logic [127:0] out_held_data     = '0;

  longint      beats_accepted     = 0;
  longint      words_checked      = 0;
  longint      pixel_offers       = 0;
  longint      pixel_accepts      = 0;
  longint      ready_low_cycles   = 0;
  longint      stall_cycles       = 0;
  longint      long_stalls        = 0;
  longint      resets_applied     = 0;

  logic [31:0] gap_random         = 32'h0;
  logic [31:0] stall_random       = 32'h0;
  logic [31:0] reset_random       = 32'h0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_random(int unsigned base, logic [31:0] stream);
    logic [31:0] value;
    value = (base * 32'h9e37_79b9) ^ stream;
    if (value == 32'h0)
      value = stream;
    repeat (4)
      value = next_random(value);
    return value;
  endfunction

  function automatic int count_lines(string path);
    int    handle;
    int    count;
    string line;
    count  = 0;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    while ($fgets(line, handle) > 0)
      if (line.len() > 1)
        count++;
    $fclose(handle);
    return count;
  endfunction

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (run %s, case %s, cycle %0d)", reason, test_name, case_name, cycle);
      $error("%s", reason);
      $finish;
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  task automatic set_run(string case_of_run, int gaps, int gap_max, int stalls, int long_share,
                         int stall_max, int reset_of_run, bit steady, bit figure);
    case_name        = case_of_run;
    gap_rate         = gaps;
    gap_longest      = gap_max;
    stall_rate       = stalls;
    stall_long_share = long_share;
    stall_longest    = stall_max;
    reset_kind       = reset_of_run;
    steady_link      = steady;
    print_figure     = figure;
  endtask

  task automatic choose_run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      fail("the clock period must be positive");

    case (test_name)
      //                       case        gap  most stall  long  most  reset         steady  figure
      "workload":      set_run("",            0,    0,    0,    0,    0, NO_RESET,      1'b1,  1'b1);
      "stalls":        set_run("workload",  160,   40,   12,  256,  900, NO_RESET,      1'b0,  1'b0);
      "reset":         set_run("workload",   64,   12,    0,    0,    0, MID_RESET,     1'b0,  1'b0);
      "reset_random":  set_run("config",     96,   20,    8,  128,  600, STALLED_RESET, 1'b0,  1'b0);
      "config":        set_run("",           96,   16,    6,    0,    0, NO_RESET,      1'b0,  1'b0);
      "edges":         set_run("",          320,   64,   16,   64,  400, NO_RESET,      1'b0,  1'b0);
      "interleave":    set_run("",           48,    8,    0,    0,    0, NO_RESET,      1'b1,  1'b0);
      "history":       set_run("",          200,   30,   10,   64,  300, NO_RESET,      1'b0,  1'b0);
      "frame_end":     set_run("",           64,   24,   10,  256,  700, NO_RESET,      1'b0,  1'b0);
      "noise":         set_run("",            0,    0,    6,  512, 2400, NO_RESET,      1'b0,  1'b0);
      "indexed":       set_run("",          128,   16,   10,   32,  300, NO_RESET,      1'b0,  1'b0);
      "search":        set_run("",          160,   40,   12,  256,  900, NO_RESET,      1'b0,  1'b0);
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    if (case_name == "")
      case_name = test_name;
    void'($value$plusargs("case=%s", case_name));

    gap_random   = seed_random(seed, 32'h6761_7073);
    stall_random = seed_random(seed, 32'h7374_616c);
    reset_random = seed_random(seed, 32'h7273_746e);
  endtask

  // ==========================================================================
  // Vector loading and framing check
  // ==========================================================================

  task automatic load_case();
    string folder;
    int    lines;
    int    width;
    int    height;
    int    frame_width;
    int    frame_height;
    int    column;
    int    line;
    bit    framed;
    bit    sof;
    bit    eol;

    folder = {"tests/cases/", case_name, "/"};

    lines = count_lines({folder, "length.hex"});
    if (lines < 0)
      fail($sformatf("cannot read %slength.hex", folder));
    if (lines != 2)
      fail($sformatf("%slength.hex has %0d lines, expected 2", folder, lines));
    $readmemh({folder, "length.hex"}, case_length);
    beat_count = case_length[0];
    word_count = case_length[1];
    if (beat_count < 1 || beat_count > MAX_BEATS)
      fail($sformatf("%0d beats outside 1 to %0d", beat_count, MAX_BEATS));
    if (word_count < 1 || word_count > MAX_WORDS)
      fail($sformatf("%0d words outside 1 to %0d", word_count, MAX_WORDS));

    lines = count_lines({folder, "beats.hex"});
    if (lines != beat_count)
      fail($sformatf("%sbeats.hex has %0d lines, length.hex says %0d", folder, lines, beat_count));
    lines = count_lines({folder, "words.hex"});
    if (lines != word_count)
      fail($sformatf("%swords.hex has %0d lines, length.hex says %0d", folder, lines, word_count));
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "words.hex"}, words);

    // Walk the beats as the design sees them to find where frames open and close
    width  = RESET_WIDTH;
    height = RESET_HEIGHT;
    framed = 1'b0;
    frame_width  = 0;
    frame_height = 0;
    column = 0;
    line   = 0;
    for (int i = 0; i < beat_count; i++) begin
      opens_frame[i]  = 1'b0;
      closes_frame[i] = 1'b0;
      sof = beats[i][121];
      eol = beats[i][120];
      if (beats[i][127:122] != 6'b0)
        fail($sformatf("beat %0d has bits set above the markers", i));

      if (sof && eol) begin
        if (beats[i][23:16] == 8'h00)
          width = int'(beats[i][15:0]);
        if (beats[i][23:16] == 8'h01)
          height = int'(beats[i][15:0]);
      end else if (sof) begin
        if (framed)
          fail($sformatf("beat %0d starts a frame inside a frame", i));
        framed         = 1'b1;
        opens_frame[i] = 1'b1;
        frame_width    = width;
        frame_height   = height;
        column         = 1;
        line           = 0;
      end else begin
        if (!framed)
          fail($sformatf("pixel beat %0d lies outside a frame", i));
        column++;
      end

      if (framed && !(sof && eol)) begin
        if (eol != (column == frame_width))
          fail($sformatf("beat %0d breaks the line length of %0d beats", i, frame_width));
        if (eol) begin
          column = 0;
          line++;
          if (line == frame_height) begin
            framed          = 1'b0;
            closes_frame[i] = 1'b1;
          end
        end
      end
    end
    if (framed)
      fail("the case ends inside a frame");

    cycle_limit = 40000 + 8 * longint'(beat_count) + 16 * longint'(word_count);
    if (reset_kind != NO_RESET)
      cycle_limit = 2 * cycle_limit;
    $display("run %s case %s seed %0d: %0d beats, %0d words, period %0.3f ns",
             test_name, case_name, seed, beat_count, word_count, period_ns);
  endtask

  // ==========================================================================
  // Stimulus draws
  // ==========================================================================

  function automatic int draw_gap();
    int unsigned chance;
    int unsigned span;
    gap_random = next_random(gap_random);
    chance     = gap_random & 32'h3ff;
    span       = gap_random >> 16;
    if (chance >= gap_rate)
      return 0;
    if (gap_random[12:10] == 3'd0)
      return 1 + int'(span % gap_longest);
    return 1 + int'(span % 3);
  endfunction

  function automatic int draw_stall();
    int unsigned chance;
    int unsigned span;
    stall_random = next_random(stall_random);
    chance       = stall_random & 32'h3ff;
    if (chance >= stall_rate)
      return 0;
    stall_random = next_random(stall_random);
    chance       = stall_random & 32'h3ff;
    span         = stall_random >> 12;
    if (chance < stall_long_share) begin
      long_stalls++;
      return 200 + int'(span % (stall_longest - 199));
    end
    if (stall_random[10])
      return 9 + int'(span % 56);
    return 1 + int'(span % 8);
  endfunction

  // ==========================================================================
  // Clock and reset sequence
  // ==========================================================================

  initial begin : reset_sequence
    longint fall_edge;
    int     target;
    int     waited;

    choose_run();
    load_case();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // Minimum-length reset from the unknown start state
    repeat (int'(RESET_CYCLES)) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    resets_applied++;

    if (reset_kind != NO_RESET) begin
      reset_random = next_random(reset_random);
      target = beat_count / 8 + int'(reset_random % (3 * beat_count / 4 + 1));

      // Fall in the middle of a cycle in which a beat is being taken
      waited = 0;
      forever begin
        @(posedge clk);
        #(period_ns / 4.0);
        if (beats_accepted >= longint'(target)) begin
          if (reset_kind == STALLED_RESET)
            link_hold = 1'b1;
          if (pix_valid && pix_ready && (reset_kind == MID_RESET || (out_valid && !out_ready)))
            break;
          waited++;
          if (waited > REACH_LIMIT)
            fail("the reset point was not reached");
        end
      end
      fall_edge    = cycle;
      act_edge     = fall_edge + RESET_LATENCY;
      release_edge = fall_edge + RESET_CYCLES + RESET_LATENCY;
      resetting    = 1'b1;
      rst_n        = 1'b0;
      $display("reset at cycle %0d after %0d beats accepted and %0d words checked",
               fall_edge, beats_accepted, words_checked);

      repeat (int'(RESET_CYCLES)) @(posedge clk);
      #(period_ns / 4.0);
      rst_n     = 1'b1;
      link_hold = 1'b0;
      resets_applied++;
    end
  end

  // ==========================================================================
  // Monitor, checker and driver
  // ==========================================================================

  // Each edge judges the cycle that it ends and drives the next one. The
  // design is in reset in the cycles from act_edge to release_edge - 1, and
  // traffic runs outside them once the first reset has ended.
  always @(posedge clk) begin : bench
    bit           beat_taken;
    bit           word_taken;
    bit           judged_live;
    bit           driven_live;
    bit           releasing;
    logic [127:0] beat;

    cycle       = cycle + 1;
    beat_taken  = pix_valid && pix_ready;
    word_taken  = out_valid && out_ready;
    judged_live = cycle > release_edge || (cycle > first_release_edge && cycle <= act_edge);
    driven_live = cycle > release_edge || (cycle > first_release_edge && cycle < act_edge);
    releasing   = cycle == release_edge + 1;

    if (!finished && cycle > RESET_LATENCY) begin

      // Reset window
      if (cycle > act_edge && cycle <= release_edge) begin
        if (pix_ready !== 1'b0)
          fail("pix_ready is not low while the design is in reset");
        if (out_valid !== 1'b0)
          fail("out_valid is not low while the design is in reset");
      end
      if (releasing) begin
        if (pix_ready !== 1'b1)
          fail("pix_ready is not high in the first cycle after reset");
        else if (!beat_taken)
          fail("the beat offered in the first cycle after reset was not accepted");
      end
      if (judged_live && ($isunknown(pix_ready) || $isunknown(out_valid)))
        fail("pix_ready or out_valid is unknown after reset");

      // Output held while the link stalls
      if (judged_live && out_held && !resetting) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid fell before word %0d was taken", word_index));
        else if (out_data !== out_held_data)
          fail($sformatf("out_data changed before word %0d was taken", word_index));
      end
      out_held      = judged_live && out_valid === 1'b1 && out_ready === 1'b0;
      out_held_data = out_data;

      // Pixel input
      if (beat_taken) begin
        beat = beats[beat_index];
        if (beat[121] && beat[120]) begin
          last_config_edge = cycle;
          configs_in_flight++;
        end else if (cycle > release_edge) begin
          pixel_accepts++;
        end
        if (opens_frame[beat_index]) begin
          inside_frame      = 1'b1;
          frame_open_edge   = cycle;
          hold_allowance    = CHAIN_SETTLE + 2 * longint'(configs_in_flight);
          configs_in_flight = 0;
          start_hold        = 1'b1;
          ready_run         = 0;
        end
        if (closes_frame[beat_index])
          inside_frame = 1'b0;
        beats_accepted++;
        beat_index++;
        idle_cycles = 0;
      end
      if (cycle > release_edge && pix_valid && !(pix_sof && pix_eol))
        pixel_offers++;
      if (judged_live && pix_ready !== 1'b1)
        ready_low_cycles++;

      // The splitter may hold a frame's first beat while chain words are in
      // flight, after the pins took it, so pix_ready can fall in the first
      // cycles of a frame. The hold ends once pix_ready has stayed high for a
      // few cycles, and must end within a bound set by the writes before it.
      if (start_hold) begin
        if (pix_ready !== 1'b1) begin
          ready_run = 0;
          if (cycle - frame_open_edge > longest_hold)
            longest_hold = cycle - frame_open_edge;
        end else begin
          ready_run++;
        end
        if (ready_run >= HOLD_RELEASE || cycle - frame_open_edge > hold_allowance)
          start_hold = 1'b0;
      end

      if (steady_link && judged_live && inside_frame && !start_hold && out_ready
          && pix_ready !== 1'b1 && cycle - last_config_edge > CONFIG_SETTLE)
        fail($sformatf("pix_ready fell inside a frame at beat %0d while out_ready was high",
                       beat_index));

      // Compressed output
      if (word_taken) begin
        if (word_index >= word_count)
          fail($sformatf("word %0d lies beyond the %0d words of the case", word_index, word_count));
        else if (out_data !== words[word_index])
          fail($sformatf("word %0d mismatches, expected %032h, got %032h",
                         word_index, words[word_index], out_data));
        word_index++;
        words_checked++;
        idle_cycles = 0;
      end

      // Reset takes effect
      if (cycle == act_edge) begin
        beat_index   = 0;
        word_index   = 0;
        gap_left     = 0;
        stall_left   = 0;
        inside_frame      = 1'b0;
        start_hold        = 1'b0;
        configs_in_flight = 0;
        out_held          = 1'b0;
      end
      if (cycle == release_edge)
        resetting = 1'b0;

      // Watchdogs
      if (judged_live && out_ready && !word_taken && !beat_taken)
        idle_cycles++;
      if (idle_cycles > IDLE_LIMIT)
        fail($sformatf("no transfer for %0d cycles with the link ready, at beat %0d and word %0d",
                       IDLE_LIMIT, beat_index, word_index));
      if (cycle > cycle_limit)
        fail($sformatf("cycle limit of %0d reached at beat %0d and word %0d",
                       cycle_limit, beat_index, word_index));

      // End of the stream
      if (beat_index == beat_count && word_index == word_count && !resetting
          && resets_applied == (reset_kind == NO_RESET ? 1 : 2)) begin
        if (out_valid === 1'b1 && !word_taken)
          fail("out_valid is high after the last word of the case");
        tail_left--;
        if (tail_left == 0)
          report();
      end
    end

    // Next beat
    if (cycle >= act_edge && cycle <= release_edge) begin
      pix_valid <= 1'b1;
      {pix_sof, pix_eol, pix_data} <= beats[0][121:0];
    end else if (driven_live && beat_index < beat_count) begin
      if (beat_taken)
        gap_left = draw_gap();

      // The throughput run leaves vertical blanking ahead of every frame,
      // as a display pipe does, so the frame-start hold behind configuration
      // writes falls into cycles that offer no beat.
      if (beat_taken && print_figure && beats[beat_index][121] && !beats[beat_index][120])
        gap_left = VERTICAL_BLANKING;
      if (gap_left > 0) begin
        gap_left--;
        pix_valid <= 1'b0;
      end else begin
        pix_valid <= 1'b1;
        {pix_sof, pix_eol, pix_data} <= beats[beat_index][121:0];
      end
    end else begin
      pix_valid <= 1'b0;
    end

    // Next link state
    if (link_hold) begin
      out_ready <= 1'b0;
    end else if (driven_live) begin
      if (stall_left == 0)
        stall_left = draw_stall();
      if (stall_left > 0) begin
        stall_left--;
        stall_cycles++;
        out_ready <= 1'b0;
      end else begin
        out_ready <= 1'b1;
      end
    end else begin
      out_ready <= cycle >= act_edge;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  task automatic report();
    longint figure;
    $display("%0d beats accepted, %0d words checked, %0d resets, %0d cycles",
             beats_accepted, words_checked, resets_applied, cycle);
    $display("pix_ready low in %0d cycles, link stalled in %0d cycles with %0d long stalls",
             ready_low_cycles, stall_cycles, long_stalls);
    $display("longest hold of pix_ready after a frame opened: %0d cycles", longest_hold);
    if (print_figure) begin
      if (pixel_offers == 0) begin
        fail("no pixel beat was offered");
      end else begin
        figure = (4 * 1000 * pixel_accepts) / pixel_offers;
        $display("FIGURE px_per_kcycle %0d", figure);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

endmodule
