# ============================================================================
# clock.tcl : slice clock tree from its clk pin
# ============================================================================

source $flow_dir/common/macro_clocks.tcl

set macro_clocks [hold_macro_clocks]

clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_slew  $clock_max_slew \
  -max_skew  $clock_max_skew \
  -apply_ndr none

hang_macro_clocks $macro_clocks
