# ============================================================================
# mutant_109_shadow.sed : slice copy with a mutated rate controller beside it
# ============================================================================

# u_shadow is mutant 109 of pdsc_rate_ctl and takes the inputs of
# u_rate_ctl. shadow_mismatch rises where an output differs at a cycle in
# which it is read (rate_fit_limit only under bitcost_valid, which alone
# loads the mode decision).
#
# The other signals state steps of the proof, and each is proved with it.
# shadow_bank_exposed is high while the bank that the next frame start
# would load was used by a block that ended in the last 14 cycles, so that
# block's fit limit and fullness base are still to be read. The free flags
# excuse the mutant's three gated registers outside the cycles in which a
# block reads them, the open flags excuse the original's outside the cycles
# in which their inputs must hold still, and the unseen flag excuses the
# registers that load only with a block and that no reset sets. The kept
# flags relate the slice's valid bits, block banks and bank loads to a
# record of the last 15 block ends (shadow_flight_valid).

s/^\(  output logic \[7:0\]   scan_out\)$/\1,\
  output logic         shadow_mismatch,\
  output logic         shadow_bank_exposed/

/^endmodule$/i\
  logic [3:0]  shadow_qp;\
  logic [14:0] shadow_fit_limit;\
  logic [6:0]  shadow_pad_bits;\
  logic [14:0] shadow_fullness;\
\
  pdsc_rate_ctl_mutant u_shadow (\
    .clk            (clk),\
    .rst            (rst),\
    .scan_en        (scan_en),\
    .blk_valid      (blk_valid),\
    .blk            (blk),\
    .cfg_bank0      (cfg_bank0),\
    .cfg_bank1      (cfg_bank1),\
    .mode_valid     (mode_valid),\
    .mode_bits      (mode_bits),\
    .rate_qp        (shadow_qp),\
    .rate_fit_limit (shadow_fit_limit),\
    .rate_pad_bits  (shadow_pad_bits),\
    .rate_fullness  (shadow_fullness)\
  );\
\
  assign shadow_mismatch = (bitcost_valid & (shadow_fit_limit != rate_fit_limit))\
                         | (shadow_qp != rate_qp)\
                         | (shadow_pad_bits != rate_pad_bits)\
                         | (shadow_fullness != rate_fullness);\
\
  logic shadow_block_seen;\
  (* keep *) logic shadow_block_unseen;\
\
  always_ff @(posedge clk) begin\
    if (rst)\
      shadow_block_seen <= 1'b0;\
    else if (blk_valid)\
      shadow_block_seen <= 1'b1;\
  end\
\
  assign shadow_block_unseen = ~shadow_block_seen;\
\
  logic [1:0][3:0] shadow_recent;\
\
  always_ff @(posedge clk) begin\
    for (int b = 0; b < 2; b++) begin\
      if (rst)\
        shadow_recent[b] <= '0;\
      else if (pixel_valid & (pixel_index == 3'd7) & (pixel_bank == 1'(b)))\
        shadow_recent[b] <= 4'd14;\
      else if (shadow_recent[b] != '0)\
        shadow_recent[b] <= shadow_recent[b] - 4'd1;\
    end\
  end\
\
  assign shadow_bank_exposed = (shadow_recent[frame_bank] != '0) & ~rst;\
\
  logic [5:0] shadow_stage;\
  (* keep *) logic shadow_fit_free;\
  (* keep *) logic shadow_base_free;\
\
  always_ff @(posedge clk) begin\
    if (rst)\
      shadow_stage <= '0;\
    else\
      shadow_stage <= {shadow_stage[4:0], blk_valid};\
  end\
\
  assign shadow_fit_free  = ~|shadow_stage[4:2];\
  assign shadow_base_free = ~|shadow_stage[5:2];\
\
  (* keep *) logic shadow_fit_open;\
  (* keep *) logic shadow_base_open;\
  (* keep *) logic shadow_spacing_kept;\
\
  assign shadow_fit_open     = ~|shadow_stage[4:1];\
  assign shadow_base_open    = ~|shadow_stage[5:1];\
  assign shadow_spacing_kept = ~(blk_valid & |shadow_stage);\
\
  logic [14:0]     shadow_flight_valid;\
  logic [14:0]     shadow_flight_bank;\
  logic [1:0][3:0] shadow_since_load;\
  logic [12:0]     shadow_flight_held;\
  (* keep *) logic shadow_flight_kept;\
  (* keep *) logic shadow_index_kept;\
  (* keep *) logic shadow_record_kept;\
\
  always_ff @(posedge clk) begin\
    if (rst)\
      shadow_flight_valid <= '0;\
    else\
      shadow_flight_valid <= {shadow_flight_valid[13:0], pixel_valid & (pixel_index == 3'd7)};\
  end\
\
  always_ff @(posedge clk) begin\
    shadow_flight_bank <= {shadow_flight_bank[13:0], pixel_bank};\
  end\
\
  always_ff @(posedge clk) begin\
    for (int b = 0; b < 2; b++) begin\
      if (rst)\
        shadow_since_load[b] <= 4'd15;\
      else if (frame_start & (frame_bank == 1'(b)))\
        shadow_since_load[b] <= '0;\
      else if (shadow_since_load[b] != 4'd15)\
        shadow_since_load[b] <= shadow_since_load[b] + 4'd1;\
    end\
  end\
\
  always_comb begin\
    for (int i = 0; i < 13; i++)\
      shadow_flight_held[i] = ~shadow_flight_valid[i] | (shadow_since_load[shadow_flight_bank[i]] >= 4'd4);\
  end\
\
  assign shadow_flight_kept  = rst | (&shadow_flight_held);\
  assign shadow_index_kept   = rst | ~pixel_valid | (shadow_since_load[pixel_bank] >= 4'(pixel_index));\
  logic [6:0] shadow_record_held;\
\
  always_comb begin\
    for (int i = 0; i < 7; i++)\
      shadow_record_held[i] = ~shadow_flight_valid[i] | (blk.bank == shadow_flight_bank[i]);\
  end\
\
  assign shadow_record_kept  = rst | (&shadow_record_held);\
\
  logic [5:0] shadow_loop_held;\
  (* keep *) logic shadow_loop_bank;\
  (* keep *) logic shadow_chain_kept;\
  (* keep *) logic shadow_loop_kept;\
\
  always_ff @(posedge clk) begin\
    if (blk_valid)\
      shadow_loop_bank <= blk.bank;\
  end\
\
  always_comb begin\
    for (int k = 0; k < 6; k++)\
      shadow_loop_held[k] = ~shadow_flight_valid[7 + k] | (shadow_loop_bank == shadow_flight_bank[7 + k]);\
  end\
\
  assign shadow_chain_kept = rst | ((blk_valid == shadow_flight_valid[6])\
                                  & (bitcost_valid == shadow_flight_valid[11])\
                                  & (mode_valid == shadow_flight_valid[12]));\
  assign shadow_loop_kept  = rst | (&shadow_loop_held);\
\
  logic [6:0] shadow_gap_held;\
  (* keep *) logic shadow_gap_kept;\
\
  always_comb begin\
    for (int i = 0; i < 7; i++)\
      shadow_gap_held[i] = ~shadow_flight_valid[i] | (pixel_index <= 3'(i));\
  end\
\
  assign shadow_gap_kept = rst | (&shadow_gap_held);\
\
  logic [12:0] shadow_spaced_held;\
  (* keep *) logic shadow_spaced_kept;\
\
  always_comb begin\
    for (int i = 0; i < 13; i++) begin\
      shadow_spaced_held[i] = 1'b1;\
      for (int j = i + 1; j < 13 && j <= i + 7; j++)\
        shadow_spaced_held[i] = shadow_spaced_held[i] & ~(shadow_flight_valid[i] & shadow_flight_valid[j]);\
    end\
  end\
\
  assign shadow_spaced_kept = rst | (&shadow_spaced_held);\
\
  (* keep *) logic shadow_seen_kept;\
  (* keep *) logic [3:0] shadow_current_since;\
\
  assign shadow_seen_kept     = rst | ~(|shadow_flight_valid[14:7]) | shadow_block_seen;\
  assign shadow_current_since = shadow_since_load[~frame_bank];\
\
  logic [12:0] shadow_recent_held;\
  (* keep *) logic shadow_recent_kept;\
\
  always_comb begin\
    for (int i = 0; i < 13; i++)\
      shadow_recent_held[i] = ~shadow_flight_valid[i] | (shadow_recent[shadow_flight_bank[i]] >= 4'(14 - i));\
  end\
\
  assign shadow_recent_kept = rst | (&shadow_recent_held);\
\
  (* keep *) logic shadow_bank_kept;\
\
  assign shadow_bank_kept = rst | ~pixel_valid | (pixel_bank != frame_bank);\

