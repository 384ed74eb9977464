# ============================================================================
# mutant_28.sed : transform clamp, bit 4 of the value < 0 operand forced
# ============================================================================

# The drawn clamp is one of the 24 transform clamps. MUTANT_PLACE selects
# component c and pixel k as 8 c + k, so every place is proved in turn.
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

s/^\( *\)transform_pixel_next\[c\]\[k\] = clamp(\(15'sd512 + 15'(scaled >>> 3) + 15'(scaled\[2\])\));$/\1transform_pixel_next[c][k] = (8 * c + k == `MUTANT_PLACE)\
\1  ? clamp_mutant(\2, (\2) | 15'sd16, \2)\
\1  : clamp(\2);/
