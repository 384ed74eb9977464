// ============================================================================
// pdsc_px_in.sv : pixel input, position tracking and block assembly
// ============================================================================

module pdsc_px_in
  import pdsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [29:0]      px_data,
  input  logic             px_sof,
  input  logic             px_eol,
  input  logic             px_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  cfg_bank_t        cfg_bank0,
  input  cfg_bank_t        cfg_bank1,
  // verilator lint_on UNUSEDSIGNAL
  output logic             frame_start,
  output logic             frame_bank,
  output logic             frame_end_seen,
  output logic             pixel_valid,
  output pixel_t           pixel,
  output logic [2:0]       pixel_index,
  output logic [7:0]       pixel_block,
  output logic             pixel_line_zero,
  output logic             pixel_frame_first,
  output logic             pixel_bank,
  output logic             block_frame_first,
  output logic             block_frame_last,
  output logic             block_line_first,
  output logic             block_bank,
  output logic [7:0][29:0] block_pix
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic [29:0] pin_data;
  logic        pin_sof;
  logic        pin_eol;
  logic        pin_valid;

  always_ff @(posedge clk) begin
    pin_data <= px_data;
    pin_sof  <= px_sof;
    pin_eol  <= px_eol;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pin_valid <= 1'b0;
    else
      pin_valid <= px_valid;
  end

  // ==========================================================================
  // Position
  // ==========================================================================

  logic        beat_pixel;
  logic        beat_first;
  logic        beat_line_end;
  logic [10:0] column;
  logic [11:0] line;
  logic        current_bank;
  logic        last_line;
  logic [11:0] height_less_two;
  logic [10:0] column_here;
  logic [11:0] line_here;
  logic        bank_here;

  // A beat with both markers carries configuration and no pixel
  assign beat_pixel    = pin_valid & ~(pin_sof & pin_eol);
  assign beat_first    = beat_pixel & pin_sof;
  assign beat_line_end = beat_pixel & pin_eol;

  assign column_here = beat_first ? 11'd0 : column;
  assign line_here   = beat_first ? 12'd0 : line;
  assign bank_here   = beat_first ? ~current_bank : current_bank;

  assign frame_start = beat_first;
  assign frame_bank  = ~current_bank;

  always_ff @(posedge clk) begin
    height_less_two <= (current_bank ? cfg_bank1.picture_height : cfg_bank0.picture_height) - 12'd2;
  end

  // The first frame after reset takes bank 0
  always_ff @(posedge clk) begin
    if (rst) begin
      column       <= '0;
      line         <= '0;
      current_bank <= 1'b1;
      last_line    <= 1'b0;
    end else if (beat_pixel) begin
      column       <= beat_line_end ? 11'd0 : column_here + 11'd1;
      line         <= beat_line_end ? line_here + 12'd1 : line_here;
      current_bank <= bank_here;
      if (beat_line_end)
        last_line <= line_here == height_less_two;
      else if (beat_first)
        last_line <= 1'b0;
    end
  end

  // ==========================================================================
  // Pixel stage
  // ==========================================================================

  logic pixel_frame_last;

  always_ff @(posedge clk) begin
    pixel             <= pin_data;
    pixel_index       <= column_here[2:0];
    pixel_block       <= column_here[10:3];
    pixel_line_zero   <= line_here == 12'd0;
    pixel_frame_first <= (line_here == 12'd0) && (column_here[10:3] == 8'd0);
    pixel_bank        <= bank_here;
    pixel_frame_last  <= beat_line_end & last_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid    <= 1'b0;
      frame_end_seen <= 1'b0;
    end else begin
      pixel_valid    <= beat_pixel;
      frame_end_seen <= beat_line_end & last_line;
    end
  end

  // ==========================================================================
  // Block assembly
  // ==========================================================================

  logic             shift_clock;
  logic [6:0][29:0] shift;
  logic             block_end;
  logic             block_clock;

  pdsc_clkgate u_shift_gate (
    .clk     (clk),
    .enable  (pixel_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift <= {shift[5:0], pixel};
  end

  assign block_end = pixel_valid & (pixel_index == 3'd7);

  pdsc_clkgate u_block_gate (
    .clk     (clk),
    .enable  (block_end),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (block_clock)
  );

  always_ff @(posedge block_clock) begin
    for (int j = 0; j < 7; j++)
      block_pix[j] <= shift[6 - j];
    block_pix[7]      <= pixel;
    block_frame_first <= pixel_frame_first;
    block_frame_last  <= pixel_frame_last;
    block_line_first  <= pixel_block == 8'd0;
    block_bank        <= pixel_bank;
  end

endmodule
