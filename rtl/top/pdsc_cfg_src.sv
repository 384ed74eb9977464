// ============================================================================
// pdsc_cfg_src.sv : configuration chain source and top copy
// ============================================================================

module pdsc_cfg_src (
  input  logic             clk,
  input  logic             rst,

  input  logic             write_valid,
  input  logic [7:0]       write_address,
  input  logic [15:0]      write_data,
  output logic             write_ready,
  output logic             chain_busy,

  input  logic             frame_start,
  output logic [11:0]      picture_height,
  output logic [7:0]       block_bits,
  output logic [5:0]       initial_delay,
  output logic [7:0]       fmax_words,

  output logic [3:0][15:0] chain_data,
  output logic [3:0]       chain_valid,
  input  logic [2:0][15:0] node_data,
  input  logic [3:0]       node_valid
);

  localparam logic [11:0] HEIGHT_RESET = 12'd1080;
  localparam logic [7:0]  BITS_RESET   = 8'd64;
  localparam logic [5:0]  DELAY_RESET  = 6'd16;

  logic        data_pending;
  logic [15:0] pending_data;
  logic        accept;
  logic        returned;
  logic [3:0]  in_flight;

  logic [11:0] shadow_height;
  logic [7:0]  shadow_bits;
  logic [5:0]  shadow_delay;

  logic [10:0] product_low;
  logic [10:0] product_high;
  logic [13:0] delay_bits;
  logic [6:0]  delay_words;

  // Write acceptance, one write every second cycle
  assign write_ready = ~data_pending;
  assign accept      = write_valid & write_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_pending <= 1'b0;
      pending_data <= '0;
    end else begin
      data_pending <= accept;
      if (accept) begin
        pending_data <= write_data;
      end
    end
  end

  // Chain source and hops between the nodes, valid straight from its register
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_data[0]    <= '0;
      chain_valid[0]   <= 1'b0;
      chain_data[3:1]  <= '0;
      chain_valid[3:1] <= '0;
      returned         <= 1'b0;
    end else begin
      chain_data[0]    <= data_pending ? pending_data : {8'd0, write_address};
      chain_valid[0]   <= accept | data_pending;
      chain_data[3:1]  <= node_data[2:0];
      chain_valid[3:1] <= node_valid[2:0];
      returned         <= node_valid[3];
    end
  end

  // Words in flight, ten at most with one cycle in each node
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + (accept ? 4'd2 : 4'd0) - 4'(returned);
    end
  end

  assign chain_busy = (in_flight != 4'd0);

  // Shadow registers
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_height <= HEIGHT_RESET;
      shadow_bits   <= BITS_RESET;
      shadow_delay  <= DELAY_RESET;
    end else if (accept) begin
      case (write_address)
        8'h01:   shadow_height <= write_data[11:0];
        8'h02:   shadow_bits   <= write_data[7:0];
        8'h03:   shadow_delay  <= write_data[5:0];
        default: ;
      endcase
    end
  end

  // Frame copy
  always_ff @(posedge clk) begin
    if (rst) begin
      picture_height <= HEIGHT_RESET;
      block_bits     <= BITS_RESET;
      initial_delay  <= DELAY_RESET;
    end else if (frame_start) begin
      picture_height <= shadow_height;
      block_bits     <= shadow_bits;
      initial_delay  <= shadow_delay;
    end
  end

  // FMAX in words, 256 less the credits, the packer residue and ceil(D x T / 128).
  // The product takes two stages, as a frame's first block comes eight
  // cycles after the copy at the soonest.
  always_ff @(posedge clk) begin
    if (rst) begin
      product_low  <= '0;
      product_high <= '0;
      delay_bits   <= '0;
    end else begin
      product_low  <= initial_delay[2:0] * block_bits;
      product_high <= initial_delay[5:3] * block_bits;
      delay_bits   <= 14'(product_low) + {product_high, 3'd0};
    end
  end

  assign delay_words = delay_bits[13:7] + 7'(delay_bits[6:0] != 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fmax_words <= '0;
    end else begin
      fmax_words <= 8'(9'd256 - 9'(pdsc_pkg::CREDIT_WORDS) - 9'd4 - 9'(delay_words));
    end
  end

endmodule
