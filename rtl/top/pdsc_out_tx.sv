// ============================================================================
// pdsc_out_tx.sv : output skid buffer at the pins
// ============================================================================

module pdsc_out_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         pin_rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_room,

  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready
);

  logic         front_valid;
  logic         back_valid;
  logic [127:0] back_data;
  logic         sent;
  logic         front_load;
  logic         back_load;
  logic         front_clk;
  logic         back_clk;

  // The front register drives the pins and the back register catches the
  // word that arrives while the front one waits. The FIFO reads only when
  // both can take a word, so in_valid never finds them full.
  assign sent       = front_valid & out_ready;
  assign front_load = sent | ~front_valid;
  assign back_load  = in_valid & front_valid & ~sent;
  assign in_room    = ~(front_valid & back_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      if (front_load) begin
        front_valid <= back_valid | in_valid;
      end
      if (back_load) begin
        back_valid <= 1'b1;
      end else if (front_load) begin
        back_valid <= back_valid & in_valid;
      end
    end
  end

  pdsc_clkgate u_front_gate (
    .clk     (clk),
    .enable  (front_load),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  pdsc_clkgate u_back_gate (
    .clk     (clk),
    .enable  (back_load | (front_load & back_valid)),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (back_clk)
  );

  always_ff @(posedge front_clk) begin
    if (rst) begin
      out_data <= '0;
    end else begin
      out_data <= back_valid ? back_data : in_data;
    end
  end

  always_ff @(posedge back_clk) begin
    if (rst) begin
      back_data <= '0;
    end else begin
      back_data <= in_data;
    end
  end

  assign out_valid = front_valid & ~pin_rst;

endmodule
