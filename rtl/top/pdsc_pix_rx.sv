// ============================================================================
// pdsc_pix_rx.sv : pixel input pin registers and skid buffer
// ============================================================================

module pdsc_pix_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         pin_rst,
  input  logic         scan_en,

  input  logic [119:0] pix_data,
  input  logic         pix_sof,
  input  logic         pix_eol,
  input  logic         pix_valid,
  output logic         pix_ready,

  output logic         head_valid,
  output logic [119:0] head_data,
  output logic         head_sof,
  output logic         head_eol,
  input  logic         head_take
);

  localparam int DEPTH = 3;

  typedef struct packed {
    logic [119:0] data;
    logic         sof;
    logic         eol;
  } beat_t;

  beat_t             pin_beat;
  logic              pin_valid;
  logic              ready_q;
  beat_t             entry [DEPTH];
  logic [DEPTH-1:0]  entry_clk;
  logic [DEPTH-1:0]  entry_shift;
  logic [DEPTH-1:0]  entry_fill;
  logic [1:0]        count;
  logic [1:0]        count_kept;
  logic [1:0]        count_next;
  logic [2:0]        claimed;

  // Pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_beat  <= '0;
      pin_valid <= 1'b0;
    end else begin
      pin_beat  <= '{data: pix_data, sof: pix_sof, eol: pix_eol};
      pin_valid <= pix_valid & pix_ready;
    end
  end

  // Buffer entries, the head in entry 0 so that the splitter decides from
  // registers alone
  assign count_kept = count - 2'(head_take);
  assign count_next = count_kept + 2'(pin_valid);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    beat_t stored;
    beat_t above;

    if (i < DEPTH - 1) begin : g_above
      assign entry_shift[i] = head_take && (count > 2'(i + 1));
      assign above          = entry[i+1];
    end else begin : g_top
      assign entry_shift[i] = 1'b0;
      assign above          = '0;
    end

    assign entry_fill[i] = pin_valid && (count_kept == 2'(i));

    pdsc_clkgate u_gate (
      .clk     (clk),
      .enable  (entry_shift[i] | entry_fill[i]),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (rst) begin
        stored <= '0;
      end else if (entry_fill[i]) begin
        stored <= pin_beat;
      end else begin
        stored <= above;
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Ready only while a beat accepted now would still find a free entry.
  // The beat that the present ready may let in is counted as if it came,
  // so that pix_valid stays out of this path.
  assign claimed = 3'(count_next) + 3'(ready_q) + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= (claimed <= 3'(DEPTH));
    end
  end

  assign pix_ready = ready_q & ~pin_rst;

  // Head of the buffer
  assign head_valid = (count != 2'd0);
  assign head_data  = entry[0].data;
  assign head_sof   = entry[0].sof;
  assign head_eol   = entry[0].eol;

endmodule
