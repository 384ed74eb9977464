# ============================================================================
# mutant_recon_bad.sed : blue prediction clamp of pixel 6, bit 10 forced
# ============================================================================

# Bit 10 of the operand of value > 1023 reads as 1 in the clamp of
# predicted[2][6] (bit 288 of predicted). The other comparison and the
# clamped value keep the true operand.
/^  endfunction$/a\
\
  function automatic logic [9:0] clamp_mutant(input logic signed [14:0] value,\
                                              input logic signed [14:0] below,\
                                              input logic signed [14:0] above);\
    if (below < 0)\
      clamp_mutant = 10'd0;\
    else if (above > 15'sd1023)\
      clamp_mutant = 10'd1023;\
    else\
      clamp_mutant = value[9:0];\
  endfunction

s/^\( *MODE_PREDICTION: *pixel_next\[k\]\[29 - 10 \* c -: 10\] = \)clamp(\(15'(signed'(predicted\[c\]\[k\])\)));$/\1(c == 2 \&\& k == 6)\
                             ? clamp_mutant(\2), \2),\
                                            15'(signed'(predicted[c][k] | 13'd1024)))\
                             : clamp(\2));/
