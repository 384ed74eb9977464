// ============================================================================
// pdsc_top.sv : four-slice display stream compressor
// ============================================================================

module pdsc_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [119:0] pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic         pix_valid,
  output logic         pix_ready,

  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // Local resets
  logic [3:0]        slice_rst_n;
  logic              pix_rx_rst;
  logic              pix_pin_rst;
  logic              splitter_rst;
  logic              cfg_src_rst;
  logic [3:0]        rbuf_rst;
  logic              out_mux_rst;
  logic              out_fifo_rst;
  logic              out_tx_rst;
  logic              out_pin_rst;

  // Pixel input to the splitter
  logic              head_valid;
  logic [119:0]      head_data;
  logic              head_sof;
  logic              head_eol;
  logic              head_take;

  // Configuration
  logic              write_valid;
  logic [7:0]        write_address;
  logic [15:0]       write_data;
  logic              write_ready;
  logic              chain_busy;
  logic              frame_start;
  logic [11:0]       picture_height;
  logic [7:0]        block_bits;
  logic [5:0]        initial_delay;
  logic [7:0]        fmax_words;

  // Release events
  logic              block_done;
  logic              frame_done;

  // Slice ports
  logic [3:0][29:0]  px_data;
  logic [3:0]        px_sof;
  logic [3:0]        px_eol;
  logic [3:0]        px_valid;
  logic [3:0]        px_ready;
  logic [3:0][127:0] cw_data;
  logic [3:0]        cw_valid;
  logic [3:0][8:0]   rb_level;
  logic [3:0][15:0]  cfg_in_data;
  logic [3:0]        cfg_in_valid;
  // The chain's last word only counts, its data is not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0]  cfg_out_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        cfg_out_valid;

  // Rate buffers to the output
  logic [3:0]        rate_head_valid;
  logic [3:0][127:0] rate_head_data;
  logic [3:0]        rate_head_take;
  logic              word_valid;
  logic [127:0]      word_data;
  logic              word_ready;
  logic              fifo_valid;
  logic [127:0]      fifo_data;
  logic              tx_room;

  // The top's own chains are stitched after the floorplan
  assign scan_out[35:32] = '0;

  pdsc_rst_sync u_rst_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_rst_n  (slice_rst_n),
    .pix_rx_rst   (pix_rx_rst),
    .pix_pin_rst  (pix_pin_rst),
    .splitter_rst (splitter_rst),
    .cfg_src_rst  (cfg_src_rst),
    .rbuf_rst     (rbuf_rst),
    .out_mux_rst  (out_mux_rst),
    .out_fifo_rst (out_fifo_rst),
    .out_tx_rst   (out_tx_rst),
    .out_pin_rst  (out_pin_rst)
  );

  pdsc_pix_rx u_pix_rx (
    .clk        (clk),
    .rst        (pix_rx_rst),
    .pin_rst    (pix_pin_rst),
    .scan_en    (scan_en),
    .pix_data   (pix_data),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_sof   (head_sof),
    .head_eol   (head_eol),
    .head_take  (head_take)
  );

  pdsc_splitter u_splitter (
    .clk            (clk),
    .rst            (splitter_rst),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_sof       (head_sof),
    .head_eol       (head_eol),
    .head_take      (head_take),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_ready    (write_ready),
    .chain_busy     (chain_busy),
    .picture_height (picture_height),
    .frame_start    (frame_start),
    .block_done     (block_done),
    .frame_done     (frame_done),
    .px_data        (px_data),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_valid       (px_valid),
    .px_ready       (px_ready)
  );

  pdsc_cfg_src u_cfg_src (
    .clk            (clk),
    .rst            (cfg_src_rst),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_ready    (write_ready),
    .chain_busy     (chain_busy),
    .frame_start    (frame_start),
    .picture_height (picture_height),
    .block_bits     (block_bits),
    .initial_delay  (initial_delay),
    .fmax_words     (fmax_words),
    .chain_data     (cfg_in_data),
    .chain_valid    (cfg_in_valid),
    .node_data      (cfg_out_data[2:0]),
    .node_valid     (cfg_out_valid)
  );

  // ----------------------------------------------------------------- slices

  pdsc_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .px_data       (px_data[0]),
    .px_sof        (px_sof[0]),
    .px_eol        (px_eol[0]),
    .px_valid      (px_valid[0]),
    .px_ready      (px_ready[0]),
    .cw_data       (cw_data[0]),
    .cw_valid      (cw_valid[0]),
    .rb_level      (rb_level[0]),
    .cfg_in_data   (cfg_in_data[0]),
    .cfg_in_valid  (cfg_in_valid[0]),
    .cfg_out_data  (cfg_out_data[0]),
    .cfg_out_valid (cfg_out_valid[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  pdsc_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .px_data       (px_data[1]),
    .px_sof        (px_sof[1]),
    .px_eol        (px_eol[1]),
    .px_valid      (px_valid[1]),
    .px_ready      (px_ready[1]),
    .cw_data       (cw_data[1]),
    .cw_valid      (cw_valid[1]),
    .rb_level      (rb_level[1]),
    .cfg_in_data   (cfg_in_data[1]),
    .cfg_in_valid  (cfg_in_valid[1]),
    .cfg_out_data  (cfg_out_data[1]),
    .cfg_out_valid (cfg_out_valid[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  pdsc_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .px_data       (px_data[2]),
    .px_sof        (px_sof[2]),
    .px_eol        (px_eol[2]),
    .px_valid      (px_valid[2]),
    .px_ready      (px_ready[2]),
    .cw_data       (cw_data[2]),
    .cw_valid      (cw_valid[2]),
    .rb_level      (rb_level[2]),
    .cfg_in_data   (cfg_in_data[2]),
    .cfg_in_valid  (cfg_in_valid[2]),
    .cfg_out_data  (cfg_out_data[2]),
    .cfg_out_valid (cfg_out_valid[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  pdsc_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .px_data       (px_data[3]),
    .px_sof        (px_sof[3]),
    .px_eol        (px_eol[3]),
    .px_valid      (px_valid[3]),
    .px_ready      (px_ready[3]),
    .cw_data       (cw_data[3]),
    .cw_valid      (cw_valid[3]),
    .rb_level      (rb_level[3]),
    .cfg_in_data   (cfg_in_data[3]),
    .cfg_in_valid  (cfg_in_valid[3]),
    .cfg_out_data  (cfg_out_data[3]),
    .cfg_out_valid (cfg_out_valid[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // ----------------------------------------------------------- rate buffers

  pdsc_rbuf u_rbuf0 (
    .clk        (clk),
    .rst        (rbuf_rst[0]),
    .scan_en    (scan_en),
    .cw_data    (cw_data[0]),
    .cw_valid   (cw_valid[0]),
    .rb_level   (rb_level[0]),
    .head_valid (rate_head_valid[0]),
    .head_data  (rate_head_data[0]),
    .head_take  (rate_head_take[0])
  );

  pdsc_rbuf u_rbuf1 (
    .clk        (clk),
    .rst        (rbuf_rst[1]),
    .scan_en    (scan_en),
    .cw_data    (cw_data[1]),
    .cw_valid   (cw_valid[1]),
    .rb_level   (rb_level[1]),
    .head_valid (rate_head_valid[1]),
    .head_data  (rate_head_data[1]),
    .head_take  (rate_head_take[1])
  );

  pdsc_rbuf u_rbuf2 (
    .clk        (clk),
    .rst        (rbuf_rst[2]),
    .scan_en    (scan_en),
    .cw_data    (cw_data[2]),
    .cw_valid   (cw_valid[2]),
    .rb_level   (rb_level[2]),
    .head_valid (rate_head_valid[2]),
    .head_data  (rate_head_data[2]),
    .head_take  (rate_head_take[2])
  );

  pdsc_rbuf u_rbuf3 (
    .clk        (clk),
    .rst        (rbuf_rst[3]),
    .scan_en    (scan_en),
    .cw_data    (cw_data[3]),
    .cw_valid   (cw_valid[3]),
    .rb_level   (rb_level[3]),
    .head_valid (rate_head_valid[3]),
    .head_data  (rate_head_data[3]),
    .head_take  (rate_head_take[3])
  );

  // ----------------------------------------------------------------- output

  pdsc_out_mux u_out_mux (
    .clk           (clk),
    .rst           (out_mux_rst),
    .scan_en       (scan_en),
    .block_done    (block_done),
    .frame_done    (frame_done),
    .block_bits    (block_bits),
    .initial_delay (initial_delay),
    .fmax_words    (fmax_words),
    .head_valid    (rate_head_valid),
    .head_data     (rate_head_data),
    .head_take     (rate_head_take),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready)
  );

  pdsc_out_fifo u_out_fifo (
    .clk        (clk),
    .rst        (out_fifo_rst),
    .scan_en    (scan_en),
    .push_valid (word_valid),
    .push_data  (word_data),
    .push_ready (word_ready),
    .pop_valid  (fifo_valid),
    .pop_data   (fifo_data),
    .pop_room   (tx_room)
  );

  pdsc_out_tx u_out_tx (
    .clk       (clk),
    .rst       (out_tx_rst),
    .pin_rst   (out_pin_rst),
    .scan_en   (scan_en),
    .in_valid  (fifo_valid),
    .in_data   (fifo_data),
    .in_room   (tx_room),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

endmodule
