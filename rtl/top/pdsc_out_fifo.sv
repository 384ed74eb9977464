// ============================================================================
// pdsc_out_fifo.sv : output FIFO in two 256 x 64 macros
// ============================================================================

module pdsc_out_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push_valid,
  input  logic [127:0] push_data,
  output logic         push_ready,

  output logic         pop_valid,
  output logic [127:0] pop_data,
  input  logic         pop_room
);

  logic       read_slot;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic       empty;
  logic       full;
  logic       push;
  logic       pop;
  logic       ram_ce;
  logic [7:0] ram_address;

  // Slots, writes in even cycles after reset and reads in odd ones
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  // The pointers carry a wrap bit, so a full FIFO differs from an empty one
  assign empty = (write_pointer == read_pointer);
  assign full  = (write_pointer == {~read_pointer[8], read_pointer[7:0]});

  assign push_ready = ~read_slot & ~full;
  assign push       = push_valid & push_ready;
  assign pop        = read_slot & ~empty & pop_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      pop_valid     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 9'd1;
      end
      pop_valid <= pop;
    end
  end

  // Both halves see the same controls
  assign ram_ce      = push | pop;
  assign ram_address = read_slot ? read_pointer[7:0] : write_pointer[7:0];

  pdsc_sram_sp256x64 u_ram_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (push),
    .addr    (ram_address),
    .wdata   (push_data[63:0]),
    .rdata   (pop_data[63:0])
  );

  pdsc_sram_sp256x64 u_ram_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (push),
    .addr    (ram_address),
    .wdata   (push_data[127:64]),
    .rdata   (pop_data[127:64])
  );

endmodule
