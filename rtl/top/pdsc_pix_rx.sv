// ============================================================================
// pdsc_pix_rx.sv : pixel input pin registers and skid buffer
// ============================================================================

module pdsc_pix_rx (
  input  logic         clk,
  input  logic         rst,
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
  logic [DEPTH-1:0]  entry_load;
  logic [1:0]        write_index;
  logic [1:0]        read_index;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic [2:0]        claimed;
  beat_t             head;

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

  // Buffer entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = pin_valid && (write_index == 2'(i));

    pdsc_clkgate u_gate (
      .clk     (clk),
      .enable  (entry_load[i]),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    beat_t stored;

    always_ff @(posedge entry_clk[i]) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= pin_beat;
      end
    end

    assign entry[i] = stored;
  end

  // Pointers and count
  assign count_next = count + 2'(pin_valid) - 2'(head_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (pin_valid) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (head_take) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
      end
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

  assign pix_ready = ready_q & ~rst;

  // Head of the buffer
  assign head       = entry[read_index];
  assign head_valid = (count != 2'd0);
  assign head_data  = head.data;
  assign head_sof   = head.sof;
  assign head_eol   = head.eol;

endmodule
