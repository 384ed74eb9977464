// ============================================================================
// mutant_109_formal.sv : slice under the frame rule for mutant 109
// ============================================================================

module mutant_109_formal #(
  parameter int SHORTEST_FRAME = 16
) (
  input  logic        clk,
  input  logic        rst_n_free,
  input  logic [29:0] px_data,
  input  logic        px_sof,
  input  logic        px_eol,
  input  logic        px_valid,
  input  logic [8:0]  rb_level,
  input  logic [15:0] cfg_in_data,
  input  logic        cfg_in_valid
);

  // ---------------------------------------------------------------- reset
  // The first 8 cycles hold the reset, the specification's shortest. After
  // them rst_n_free may assert a reset of any length at any time.
  logic [3:0] start = 4'd0;
  logic       started;
  logic       rst_n;

  assign started = start == 4'd8;
  assign rst_n   = rst_n_free & started;

  always_ff @(posedge clk) begin
    if (!started)
      start <= start + 4'd1;
  end

  // ---------------------------------------------------------------- frame rule
  // A frame start passes only after SHORTEST_FRAME pixel beats of the frame
  // before it, or at any time after a reset. Every legal stream passes
  // unchanged, since a legal frame holds at least 128 x 2 beats.
  logic [8:0] beats;
  logic       pixel_beat;
  logic       start_allowed;
  logic       sof;

  assign pixel_beat    = px_valid & ~(px_sof & px_eol);
  assign start_allowed = beats >= 9'(SHORTEST_FRAME);
  assign sof           = px_sof & (px_eol | start_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n)
      beats <= 9'(SHORTEST_FRAME);
    else if (pixel_beat & sof)
      beats <= 9'd1;
    else if (pixel_beat & ~start_allowed)
      beats <= beats + 9'd1;
  end

  // ---------------------------------------------------------------- slice
  logic         mismatch;
  logic         exposed;
  logic         px_ready;
  logic [127:0] cw_data;
  logic         cw_valid;
  logic [15:0]  cfg_out_data;
  logic         cfg_out_valid;
  logic [7:0]   scan_out;

  pdsc_slice u_slice (
    .clk                 (clk),
    .rst_n               (rst_n),
    .px_data             (px_data),
    .px_sof              (sof),
    .px_eol              (px_eol),
    .px_valid            (px_valid),
    .px_ready            (px_ready),
    .cw_data             (cw_data),
    .cw_valid            (cw_valid),
    .rb_level            (rb_level),
    .cfg_in_data         (cfg_in_data),
    .cfg_in_valid        (cfg_in_valid),
    .cfg_out_data        (cfg_out_data),
    .cfg_out_valid       (cfg_out_valid),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (scan_out),
    .shadow_mismatch     (mismatch),
    .shadow_bank_exposed (exposed)
  );

  // ---------------------------------------------------------------- properties
  // The second is the frame rule at work: no frame start passes that would
  // reload the bank of a block still in the loop.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (!mismatch);
      assert (!(exposed & start_allowed));
    end
  end

endmodule
