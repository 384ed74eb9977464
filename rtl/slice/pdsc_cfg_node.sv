// ============================================================================
// pdsc_cfg_node.sv : configuration chain stage and register banks
// ============================================================================

module pdsc_cfg_node
  import pdsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic [15:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        frame_start,
  input  logic        frame_bank,
  output cfg_bank_t   cfg_bank0,
  output cfg_bank_t   cfg_bank1
);

  // ==========================================================================
  // Reset values
  // ==========================================================================

  localparam logic [11:0][15:0] THRESHOLD_RESET = {
    16'd18432, 16'd16384, 16'd14336, 16'd12288, 16'd10240, 16'd8192,
    16'd6144,  16'd4096,  16'd3072,  16'd2048,  16'd1024,  16'd512
  };

  localparam int FMAX_BASE = RB_WORDS - CREDIT_WORDS - 4;

  localparam cfg_bank_t BANK_RESET = '{
    slice_width:    11'd480,
    picture_height: 12'd1080,
    block_bits:     8'd64,
    initial_delay:  6'd16,
    qp_threshold:   THRESHOLD_RESET,
    fmax_words:     8'(FMAX_BASE - 8)
  };

  // ==========================================================================
  // Chain stage
  // ==========================================================================

  // The pin register also drives the next stage, so a word leaves one cycle
  // after it arrives, as the chain protocol asks.
  logic [15:0] link_data;
  logic        link_valid;
  logic        data_phase;
  logic [7:0]  address;
  logic        write;

  always_ff @(posedge clk) begin
    link_data <= cfg_in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      data_phase <= 1'b0;
    end else begin
      link_valid <= cfg_in_valid;
      if (link_valid)
        data_phase <= ~data_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid & ~data_phase)
      address <= link_data[7:0];
  end

  assign cfg_out_data  = link_data;
  assign cfg_out_valid = link_valid & ~rst;
  assign write         = link_valid & data_phase;

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  cfg_bank_t shadow;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= BANK_RESET;
    end else if (write) begin
      case (address)
        8'h00:   shadow.slice_width    <= link_data[10:0];
        8'h01:   shadow.picture_height <= link_data[11:0];
        8'h02:   shadow.block_bits     <= link_data[7:0];
        8'h03:   shadow.initial_delay  <= link_data[5:0];
        default: begin
          for (int i = 0; i < 12; i++)
            if (address == 8'(16 + i))
              shadow.qp_threshold[i] <= link_data;
        end
      endcase
    end
  end

  // ==========================================================================
  // Active banks
  // ==========================================================================

  logic [1:0] load;
  logic [1:0] bank_clock;
  logic       product_valid;
  logic       product_bank;
  logic [13:0] product;
  logic       fmax_valid;
  logic       fmax_bank;
  logic [7:0] fmax_words;

  assign load[0] = frame_start & ~frame_bank;
  assign load[1] = frame_start &  frame_bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    pdsc_clkgate u_bank_gate (
      .clk     (clk),
      .enable  (load[b] | (fmax_valid & (fmax_bank == 1'(b)))),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (bank_clock[b])
    );
  end

  // Shadow fields at the frame start, fmax_words three cycles later
  always_ff @(posedge bank_clock[0]) begin
    if (rst) begin
      cfg_bank0 <= BANK_RESET;
    end else if (load[0]) begin
      cfg_bank0 <= shadow;
    end else begin
      cfg_bank0.fmax_words <= fmax_words;
    end
  end

  always_ff @(posedge bank_clock[1]) begin
    if (rst) begin
      cfg_bank1 <= BANK_RESET;
    end else if (load[1]) begin
      cfg_bank1 <= shadow;
    end else begin
      cfg_bank1.fmax_words <= fmax_words;
    end
  end

  // ==========================================================================
  // Largest fullness
  // ==========================================================================

  logic       operand_valid;
  logic       operand_bank;
  logic [5:0] loaded_delay;
  logic [7:0] loaded_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      fmax_valid    <= 1'b0;
    end else begin
      operand_valid <= frame_start;
      product_valid <= operand_valid;
      fmax_valid    <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start)
      operand_bank <= frame_bank;
    if (operand_valid) begin
      loaded_delay <= operand_bank ? cfg_bank1.initial_delay : cfg_bank0.initial_delay;
      loaded_bits  <= operand_bank ? cfg_bank1.block_bits    : cfg_bank0.block_bits;
      product_bank <= operand_bank;
    end
    if (product_valid) begin
      product   <= 14'(loaded_delay * loaded_bits);
      fmax_bank <= product_bank;
    end
  end

  // ceil(D x T / 128) is the quotient plus one for any remainder
  assign fmax_words = 8'(FMAX_BASE) - {1'b0, product[13:7]} - 8'(|product[6:0]);

endmodule
