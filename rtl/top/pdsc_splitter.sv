// ============================================================================
// pdsc_splitter.sv : slice splitter and configuration beat filter
// ============================================================================

module pdsc_splitter (
  input  logic             clk,
  input  logic             rst,

  input  logic             head_valid,
  input  logic [119:0]     head_data,
  input  logic             head_sof,
  input  logic             head_eol,
  output logic             head_take,

  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [15:0]      write_data,
  input  logic             write_ready,
  input  logic             chain_busy,

  input  logic [11:0]      picture_height,
  output logic             frame_start,
  output logic             block_done,
  output logic             frame_done,

  output logic [3:0][29:0] px_data,
  output logic [3:0]       px_sof,
  output logic [3:0]       px_eol,
  output logic [3:0]       px_valid,
  input  logic [3:0]       px_ready
);

  logic [3:0]  ready_return;
  logic        slices_ready;
  logic        config_beat;
  logic        deal;
  logic [2:0]  beat_phase;
  logic [11:0] line_count;
  logic        last_line;

  // Return registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_return <= '0;
    end else begin
      ready_return <= px_ready;
    end
  end

  assign slices_ready = &ready_return;

  // Beat decision
  assign config_beat = head_sof & head_eol;

  assign write_valid   = head_valid & config_beat;
  assign write_address = head_data[23:16];
  assign write_data    = head_data[15:0];

  // The first beat of a frame waits for the chain to empty, so that every
  // slice holds the new shadow values when it starts the frame.
  assign deal = head_valid & ~config_beat & slices_ready & ~(head_sof & chain_busy);

  assign head_take = deal | (write_valid & write_ready);

  // Spine stage, one copy of the markers for each lane. px_valid comes
  // straight from its register, as the slice's input budget counts no gate,
  // and the slices are in reset in the same cycles as the splitter.
  always_ff @(posedge clk) begin
    if (rst) begin
      px_data    <= '0;
      px_sof     <= '0;
      px_eol     <= '0;
      px_valid   <= '0;
    end else begin
      px_data    <= head_data;
      px_sof     <= {4{head_sof}};
      px_eol     <= {4{head_eol}};
      px_valid   <= {4{deal}};
    end
  end

  // Block and line position of the frame being dealt
  assign last_line = (line_count == picture_height);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_phase <= '0;
      line_count <= '0;
    end else if (deal) begin
      beat_phase <= head_sof ? 3'd1 : beat_phase + 3'd1;
      if (head_sof) begin
        line_count <= 12'd1;
      end else if (head_eol) begin
        line_count <= line_count + 12'd1;
      end
    end
  end

  // Events for the release count
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      block_done  <= 1'b0;
      frame_done  <= 1'b0;
    end else begin
      frame_start <= deal & head_sof;
      block_done  <= deal & ~head_sof & (beat_phase == 3'd7);
      frame_done  <= deal & head_eol & last_line;
    end
  end

endmodule
