// ============================================================================
// xcheck_tb.sv : four-state run of pdsc_top through reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // ------------------------------------------------------------- clock
  localparam realtime PERIOD        = 0.680;

  // ------------------------------------------------------------- reset
  localparam int      POWER_UP      = 3;
  localparam int      RESET_CYCLES  = 8;
  localparam int      RESET_LATENCY = 5;

  // ------------------------------------------------------------- traffic
  localparam int      IDLE_CYCLES   = 300;
  localparam int      WIDTH         = 128;
  localparam int      HEIGHT        = 2;
  localparam int      BLOCK_BITS    = 64;
  localparam int      DELAY_BLOCKS  = 16;
  localparam int      CREDIT_WORDS  = 32;
  localparam int      STALL_RATE    = 200;
  localparam int      TAIL_CYCLES   = 200;
  localparam int      RUN_LIMIT     = 30000;
  localparam int      REPORT_LIMIT  = 20;

  // ------------------------------------------------------------- stream size
  localparam int      BLOCKS        = HEIGHT * WIDTH / 8;
  localparam int      FMAX_WORDS    = 256 - CREDIT_WORDS - 4 - (DELAY_BLOCKS * BLOCK_BITS + 127) / 128;
  localparam int      SLICE_WORDS   = (BLOCKS * BLOCK_BITS + 127) / 128 + FMAX_WORDS;
  localparam int      FRAME_WORDS   = 4 * SLICE_WORDS;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'bx;
  logic [119:0] pix_data  = 'x;
  logic         pix_sof   = 1'bx;
  logic         pix_eol   = 1'bx;
  logic         pix_valid = 1'bx;
  wire          pix_ready;
  wire  [127:0] out_data;
  wire          out_valid;
  logic         out_ready = 1'bx;
  logic         scan_en   = 1'b0;
  logic [35:0]  scan_in   = 'x;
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

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Armed just after the edge on which the internal reset is asserted
  logic    armed          = 1'b0;
  logic    in_reset       = 1'b0;
  longint  reset_faults   = 0;
  longint  cycle          = 0;
  longint  checked        = 0;
  longint  control_faults = 0;
  longint  data_faults    = 0;
  longint  data_idle_x    = 0;
  longint  scan_x         = 0;
  longint  words          = 0;
  longint  words_base     = 0;
  longint  first_words    = 0;
  longint  second_words   = 0;
  longint  cut_words      = 0;
  longint  beats          = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Control outputs are sampled mid-cycle, when every register has settled
  always @(negedge clk) begin
    if (armed) begin
      checked <= checked + 1;
      if ($isunknown({pix_ready, out_valid})) begin
        control_faults <= control_faults + 1;
        if (control_faults < REPORT_LIMIT) begin
          $error("cycle %0d: control output unknown, pix_ready %b out_valid %b", cycle, pix_ready, out_valid);
        end
      end
      if (in_reset && (pix_ready !== 1'b0 || out_valid !== 1'b0)) begin
        reset_faults <= reset_faults + 1;
        $error("cycle %0d: in reset, pix_ready %b out_valid %b", cycle, pix_ready, out_valid);
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        data_faults <= data_faults + 1;
        if (data_faults < REPORT_LIMIT) begin
          $error("cycle %0d: out_data unknown while out_valid is high: %h", cycle, out_data);
        end
      end
      if (out_valid === 1'b0 && $isunknown(out_data)) begin
        data_idle_x <= data_idle_x + 1;
      end
      // In function a netlist's scan_out shows the last register of its
      // chain, whose data may be unknown, so it is only counted
      if ($isunknown(scan_out)) begin
        scan_x <= scan_x + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (armed && out_valid === 1'b1 && out_ready === 1'b1) begin
      words <= words + 1;
    end
    if (armed && pix_valid === 1'b1 && pix_ready === 1'b1) begin
      beats <= beats + 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int unsigned random_state = 32'h1d5c_0a71;
  logic        stalls       = 1'b0;

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Inputs change on the falling edge, away from the sampling edge
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      pix_valid = 1'b0;
      pix_data  = 'x;
      pix_sof   = 1'bx;
      pix_eol   = 1'bx;
    end
  endtask

  // One beat, held until it is taken
  task automatic send(input logic [119:0] data, input logic sof, input logic eol);
    @(negedge clk);
    pix_valid = 1'b1;
    pix_data  = data;
    pix_sof   = sof;
    pix_eol   = eol;
    @(posedge clk);
    while (pix_ready !== 1'b1) begin
      @(posedge clk);
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_data  = 'x;
    pix_sof   = 1'bx;
    pix_eol   = 1'bx;
  endtask

  task automatic configure(input logic [7:0] address, input logic [15:0] value);
    logic [119:0] data;
    data        = '0;
    data[23:16] = address;
    data[15:0]  = value;
    send(data, 1'b1, 1'b1);
  endtask

  task automatic frame(input int limit);
    logic [119:0] data;
    for (int beat = 0; beat < limit; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        data[30*lane +: 30] = 30'(draw());
      end
      send(data, beat == 0, beat % WIDTH == WIDTH - 1);
    end
  endtask

  task automatic configure_all();
    configure(8'h00, 16'(WIDTH));
    configure(8'h01, 16'(HEIGHT));
    configure(8'h02, 16'(BLOCK_BITS));
    configure(8'h03, 16'(DELAY_BLOCKS));
  endtask

  // rst_n low for the shortest legal time. The checks arm on the edge that
  // asserts the internal reset, and the window closes on the edge that
  // releases it, after which pix_ready must be high.
  task automatic pulse_reset();
    rst_n = 1'b0;
    fork
      begin
        repeat (RESET_LATENCY) @(posedge clk);
        #(PERIOD / 8);
        armed    = 1'b1;
        in_reset = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk);
      end
    join
    rst_n = 1'b1;
    fork
      begin
        repeat (RESET_LATENCY) @(posedge clk);
        in_reset   = 1'b0;
        words_base = words;
        @(negedge clk);
        if (pix_ready !== 1'b1) begin
          reset_faults++;
          $error("cycle %0d: pix_ready %b in the first cycle after reset", cycle, pix_ready);
        end
      end
    join_none
  endtask

  // Words of one frame, counted from the last reset's end
  task automatic drain(output longint taken);
    while (words - words_base < FRAME_WORDS && cycle < RUN_LIMIT) begin
      @(posedge clk);
    end
    stalls    = 1'b0;
    out_ready = 1'b1;
    idle(TAIL_CYCLES);
    taken = words - words_base;
  endtask

  // Link stalls once a frame is under way
  always @(negedge clk) begin
    if (stalls) begin
      out_ready = (draw() % 1024) >= STALL_RATE;
    end
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic summary(input bit finished);
    $display("xcheck: cycles %0d, checked %0d, beats %0d, frame words %0d and %0d of %0d, %0d before the cut",
             cycle, checked, beats, first_words, second_words, FRAME_WORDS, cut_words);
    $display("xcheck: unknown control outputs %0d, unknown out_data with out_valid high %0d, outputs wrong around reset %0d",
             control_faults, data_faults, reset_faults);
    $display("xcheck: cycles with out_data unknown while out_valid is low %0d, with scan_out unknown %0d",
             data_idle_x, scan_x);
    if (!finished) begin
      $error("xcheck: sequence unfinished after %0d cycles", cycle);
    end else if (first_words != FRAME_WORDS || second_words != FRAME_WORDS) begin
      $error("xcheck: %0d and %0d words taken, a frame has %0d", first_words, second_words, FRAME_WORDS);
    end
    if (finished && control_faults == 0 && data_faults == 0 && reset_faults == 0
        && first_words == FRAME_WORDS && second_words == FRAME_WORDS) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  endtask

  // A stuck handshake ends the run as a failure
  always @(posedge clk) begin
    if (cycle == RUN_LIMIT + TAIL_CYCLES + 100) begin
      summary(1'b0);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Power-up with the reset pin and every input unknown
    repeat (POWER_UP) @(negedge clk);

    // First reset with the inputs still unknown
    pulse_reset();
    pix_valid = 1'b0;
    out_ready = 1'b1;

    // Idle, then a small frame behind its configuration
    idle(IDLE_CYCLES);
    configure_all();
    stalls = 1'b1;
    frame(WIDTH * HEIGHT);
    drain(first_words);

    // A frame cut one block short by a reset, while its first words go out,
    // with a configuration beat offered throughout the reset, which must be
    // taken in the first cycle after it
    stalls    = 1'b1;
    cut_words = words;
    frame(WIDTH * HEIGHT - 8);
    cut_words = words - cut_words;
    @(negedge clk);
    pix_valid = 1'b1;
    pix_data  = {96'd0, 8'h00, 16'(WIDTH)};
    pix_sof   = 1'b1;
    pix_eol   = 1'b1;
    pulse_reset();
    wait (!in_reset);
    @(posedge clk);
    if (pix_ready !== 1'b1) begin
      reset_faults++;
      $error("cycle %0d: beat not taken in the first cycle after reset", cycle);
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_data  = 'x;
    pix_sof   = 1'bx;
    pix_eol   = 1'bx;

    // The configuration is back at its reset values but for slice_width,
    // which the beat above wrote
    configure(8'h01, 16'(HEIGHT));
    configure(8'h02, 16'(BLOCK_BITS));
    configure(8'h03, 16'(DELAY_BLOCKS));
    frame(WIDTH * HEIGHT);
    drain(second_words);
    summary(1'b1);
  end

endmodule
