// ============================================================================
// pdsc_rbuf.sv : rate buffer of one slice
// ============================================================================

module pdsc_rbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [127:0] cw_data,
  input  logic         cw_valid,
  output logic [8:0]   rb_level,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_take
);

  logic [127:0] write_word;
  logic         write_valid;
  logic [8:0]   write_pointer;
  logic [8:0]   read_pointer;
  logic         stored;
  logic [8:0]   occupancy;
  logic         fetch;
  logic         fetch_q;
  logic         ram_ce;
  logic [7:0]   ram_address;
  logic [127:0] ram_rdata;
  logic         head_clk;

  // Spine registers from the slice
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word  <= '0;
      write_valid <= 1'b0;
    end else begin
      write_word  <= cw_data;
      write_valid <= cw_valid;
    end
  end

  // Port schedule, the write first and the head refill in any free cycle.
  // The pointers carry a wrap bit, so a full array differs from an empty one.
  assign stored = (write_pointer != read_pointer);
  assign fetch  = ~write_valid & stored & ~fetch_q & (~head_valid | head_take);

  assign ram_ce      = write_valid | fetch;
  assign ram_address = write_valid ? write_pointer[7:0] : read_pointer[7:0];

  pdsc_sram_sp256x128 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (write_valid),
    .addr    (ram_address),
    .wdata   (write_word),
    .rdata   (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fetch_q       <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 9'd1;
      end
      fetch_q <= fetch;
    end
  end

  // Head word for the output multiplexer
  pdsc_clkgate u_head_gate (
    .clk     (clk),
    .enable  (fetch_q),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_data <= '0;
    end else begin
      head_data <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (fetch_q) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  // Occupancy counts the head word until it is taken. The level register
  // adds the one cycle that puts a write seen on cw_valid in cycle t into
  // rb_level in cycle t + 3.
  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      rb_level  <= '0;
    end else begin
      if (write_valid & ~head_take) begin
        occupancy <= occupancy + 9'd1;
      end else if (head_take & ~write_valid) begin
        occupancy <= occupancy - 9'd1;
      end
      rb_level  <= occupancy;
    end
  end

endmodule
