// ============================================================================
// pdsc_slice.sv : slice encoder partition
// ============================================================================

module pdsc_slice
  import pdsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [29:0]  px_data,
  input  logic         px_sof,
  input  logic         px_eol,
  input  logic         px_valid,
  output logic         px_ready,
  output logic [127:0] cw_data,
  output logic         cw_valid,
  input  logic [8:0]   rb_level,
  input  logic [15:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic [15:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Reset pin register
  // ==========================================================================

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // Chains are stitched after the floorplan
  assign scan_out = '0;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  cfg_bank_t cfg_bank0;
  cfg_bank_t cfg_bank1;
  logic      frame_start;
  logic      frame_bank;

  pdsc_cfg_node u_cfg_node (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .frame_start   (frame_start),
    .frame_bank    (frame_bank),
    .cfg_bank0     (cfg_bank0),
    .cfg_bank1     (cfg_bank1)
  );

  // ==========================================================================
  // Search side
  // ==========================================================================

  logic             pixel_valid;
  pixel_t           pixel;
  logic [2:0]       pixel_index;
  logic [7:0]       pixel_block;
  logic             pixel_line_zero;
  logic             pixel_frame_first;
  logic             pixel_bank;
  logic             frame_end_seen;
  logic             block_frame_first;
  logic             block_frame_last;
  logic             block_line_first;
  logic             block_bank;
  logic [7:0][29:0] block_pix;

  pdsc_px_in u_px_in (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .px_data           (px_data),
    .px_sof            (px_sof),
    .px_eol            (px_eol),
    .px_valid          (px_valid),
    .cfg_bank0         (cfg_bank0),
    .cfg_bank1         (cfg_bank1),
    .frame_start       (frame_start),
    .frame_bank        (frame_bank),
    .frame_end_seen    (frame_end_seen),
    .pixel_valid       (pixel_valid),
    .pixel             (pixel),
    .pixel_index       (pixel_index),
    .pixel_block       (pixel_block),
    .pixel_line_zero   (pixel_line_zero),
    .pixel_frame_first (pixel_frame_first),
    .pixel_bank        (pixel_bank),
    .block_frame_first (block_frame_first),
    .block_frame_last  (block_frame_last),
    .block_line_first  (block_line_first),
    .block_bank        (block_bank),
    .block_pix         (block_pix)
  );

  logic             fb_valid;
  logic             fb_frame_first;
  logic             fb_line_first;
  logic             fb_bank;
  logic [7:0][29:0] fb_pix;
  pixel_t           near_pixel;
  pixel_t           far_pixel;

  pdsc_lbuf u_lbuf (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_bank0      (cfg_bank0),
    .cfg_bank1      (cfg_bank1),
    .pixel_valid    (pixel_valid),
    .near_pixel     (near_pixel),
    .far_pixel      (far_pixel),
    .fb_valid       (fb_valid),
    .fb_frame_first (fb_frame_first),
    .fb_line_first  (fb_line_first),
    .fb_pix         (fb_pix)
  );

  logic                     bp_valid;
  logic [BP_INDEX_BITS-1:0] bp_index;
  logic [7:0][29:0]         bp_pred;

  pdsc_bp_search u_bp_search (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_bank0       (cfg_bank0),
    .cfg_bank1       (cfg_bank1),
    .pixel_valid     (pixel_valid),
    .pixel           (pixel),
    .pixel_index     (pixel_index),
    .pixel_block     (pixel_block),
    .pixel_line_zero (pixel_line_zero),
    .pixel_bank      (pixel_bank),
    .near_pixel      (near_pixel),
    .far_pixel       (far_pixel),
    .bp_valid        (bp_valid),
    .bp_index        (bp_index),
    .bp_pred         (bp_pred)
  );

  logic [2:0][7:0][13:0] xform_coef;

  pdsc_xform u_xform (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .pixel_valid (pixel_valid),
    .pixel       (pixel),
    .pixel_index (pixel_index),
    .xform_coef  (xform_coef)
  );

  logic            ich_hit;
  logic [7:0][7:0] ich_code;

  pdsc_ich u_ich (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .pixel             (pixel),
    .pixel_index       (pixel_index),
    .pixel_frame_first (pixel_frame_first),
    .pixel_bank        (pixel_bank),
    .fb_valid          (fb_valid),
    .fb_bank           (fb_bank),
    .fb_color          (fb_pix[0]),
    .ich_hit           (ich_hit),
    .ich_code          (ich_code)
  );

  // ==========================================================================
  // Block record
  // ==========================================================================

  logic   blk_valid;
  block_t blk;

  // Every field is a unit's output register and holds through blk_valid
  assign blk_valid       = bp_valid;
  assign blk.frame_first = block_frame_first;
  assign blk.frame_last  = block_frame_last;
  assign blk.line_first  = block_line_first;
  assign blk.bank        = block_bank;
  assign blk.pix         = block_pix;
  assign blk.coef        = xform_coef;
  assign blk.bp_index    = bp_index;
  assign blk.pred        = bp_pred;
  assign blk.ich_hit     = ich_hit;
  assign blk.ich_code    = ich_code;

  // ==========================================================================
  // Rate loop
  // ==========================================================================

  logic                  quant_valid;
  logic [3:0]            quant_qp;
  logic [2:0][7:0][10:0] quant_transform_value;
  logic [2:0][7:0][12:0] quant_transform_error;
  logic [2:0][7:0]       quant_transform_round;
  logic [2:0][7:0][10:0] quant_prediction_value;
  logic [2:0][7:0][9:0]  quant_prediction_error;
  logic [2:0][7:0]       quant_prediction_round;
  logic [3:0]            rate_qp;
  logic [14:0]           rate_fit_limit;
  logic [6:0]            rate_pad_bits;
  logic [14:0]           rate_fullness;

  pdsc_quant u_quant (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .blk_valid              (blk_valid),
    .blk                    (blk),
    .rate_qp                (rate_qp),
    .quant_valid            (quant_valid),
    .quant_qp               (quant_qp),
    .quant_transform_value  (quant_transform_value),
    .quant_transform_error  (quant_transform_error),
    .quant_transform_round  (quant_transform_round),
    .quant_prediction_value (quant_prediction_value),
    .quant_prediction_error (quant_prediction_error),
    .quant_prediction_round (quant_prediction_round)
  );

  logic            bitcost_valid;
  logic [8:0]      bitcost_transform_bits;
  logic [14:0]     bitcost_transform_cost;
  logic [8:0]      bitcost_prediction_bits;
  logic [14:0]     bitcost_prediction_cost;
  logic [2:0][3:0] bitcost_dc_width;
  logic [2:0][3:0] bitcost_ac_width;
  logic [2:0][3:0] bitcost_residual_width;

  pdsc_bitcost u_bitcost (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .quant_valid             (quant_valid),
    .quant_transform_value   (quant_transform_value),
    .quant_transform_error   (quant_transform_error),
    .quant_transform_round   (quant_transform_round),
    .quant_prediction_value  (quant_prediction_value),
    .quant_prediction_error  (quant_prediction_error),
    .quant_prediction_round  (quant_prediction_round),
    .bitcost_valid           (bitcost_valid),
    .bitcost_transform_bits  (bitcost_transform_bits),
    .bitcost_transform_cost  (bitcost_transform_cost),
    .bitcost_prediction_bits (bitcost_prediction_bits),
    .bitcost_prediction_cost (bitcost_prediction_cost),
    .bitcost_dc_width        (bitcost_dc_width),
    .bitcost_ac_width        (bitcost_ac_width),
    .bitcost_residual_width  (bitcost_residual_width)
  );

  logic       mode_valid;
  logic [1:0] mode_code;
  logic [8:0] mode_bits;

  pdsc_mode_dec u_mode_dec (
    .clk                     (clk),
    .rst                     (rst),
    .blk_valid               (blk_valid),
    .blk                     (blk),
    .bitcost_valid           (bitcost_valid),
    .bitcost_transform_bits  (bitcost_transform_bits),
    .bitcost_transform_cost  (bitcost_transform_cost),
    .bitcost_prediction_bits (bitcost_prediction_bits),
    .bitcost_prediction_cost (bitcost_prediction_cost),
    .rate_fit_limit          (rate_fit_limit),
    .mode_valid              (mode_valid),
    .mode_code               (mode_code),
    .mode_bits               (mode_bits)
  );

  pdsc_rate_ctl u_rate_ctl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .blk_valid      (blk_valid),
    .blk            (blk),
    .cfg_bank0      (cfg_bank0),
    .cfg_bank1      (cfg_bank1),
    .mode_valid     (mode_valid),
    .mode_bits      (mode_bits),
    .rate_qp        (rate_qp),
    .rate_fit_limit (rate_fit_limit),
    .rate_pad_bits  (rate_pad_bits),
    .rate_fullness  (rate_fullness)
  );

  logic [2:0][9:0] recon_mean;

  pdsc_recon u_recon (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .blk_valid              (blk_valid),
    .blk                    (blk),
    .quant_valid            (quant_valid),
    .quant_qp               (quant_qp),
    .quant_transform_value  (quant_transform_value),
    .quant_prediction_value (quant_prediction_value),
    .mode_valid             (mode_valid),
    .mode_code              (mode_code),
    .fb_valid               (fb_valid),
    .fb_frame_first         (fb_frame_first),
    .fb_line_first          (fb_line_first),
    .fb_bank                (fb_bank),
    .fb_pix                 (fb_pix),
    .recon_mean             (recon_mean)
  );

  pdsc_entropy u_entropy (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .blk_valid              (blk_valid),
    .blk                    (blk),
    .cfg_bank0              (cfg_bank0),
    .cfg_bank1              (cfg_bank1),
    .quant_transform_value  (quant_transform_value),
    .quant_prediction_value (quant_prediction_value),
    .bitcost_dc_width       (bitcost_dc_width),
    .bitcost_ac_width       (bitcost_ac_width),
    .bitcost_residual_width (bitcost_residual_width),
    .mode_valid             (mode_valid),
    .mode_code              (mode_code),
    .rate_pad_bits          (rate_pad_bits),
    .rate_fullness          (rate_fullness),
    .recon_mean             (recon_mean),
    .frame_end_seen         (frame_end_seen),
    .rb_level               (rb_level),
    .px_ready               (px_ready),
    .cw_valid               (cw_valid),
    .cw_data                (cw_data)
  );

endmodule
