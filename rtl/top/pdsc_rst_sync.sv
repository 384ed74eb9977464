// ============================================================================
// pdsc_rst_sync.sv : reset synchronizer and distribution
// ============================================================================

module pdsc_rst_sync (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slice_rst_n,
  output logic       pix_rx_rst,
  output logic       pix_pin_rst,
  output logic       splitter_rst,
  output logic       cfg_src_rst,
  output logic [3:0] rbuf_rst,
  output logic       out_mux_rst,
  output logic       out_fifo_rst,
  output logic       out_tx_rst,
  output logic       out_pin_rst
);

  logic synced_n;
  logic shared_n;
  logic top_n;

  // Stages 1 and 2
  pdsc_sync2 u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  // Stage 3
  always_ff @(posedge clk) begin
    shared_n <= synced_n;
  end

  // Stage 4, the slices register their pin once more
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{shared_n}};
    top_n       <= shared_n;
  end

  // Stage 5, one register for each unit of the top. pix_ready and out_valid
  // get copies of their own, so that their output budgets see no reset tree.
  always_ff @(posedge clk) begin
    pix_rx_rst   <= ~top_n;
    pix_pin_rst  <= ~top_n;
    splitter_rst <= ~top_n;
    cfg_src_rst  <= ~top_n;
    rbuf_rst     <= {4{~top_n}};
    out_mux_rst  <= ~top_n;
    out_fifo_rst <= ~top_n;
    out_tx_rst   <= ~top_n;
    out_pin_rst  <= ~top_n;
  end

endmodule
