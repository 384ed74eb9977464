# ============================================================================
# clock.tcl : slice clock tree from its clk pin
# ============================================================================

source $flow_dir/common/macro_clocks.tcl

set macro_clocks [hold_macro_clocks]

# Sink clusters of up to 40 registers in place of the builder's own choice
# keep the tree to 12 levels. In one placement it built 13, and the slice's
# latest register came 319 ps from the pin against the 300 ps budget.
clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_slew  $clock_max_slew \
  -max_skew  $clock_max_skew \
  -sink_clustering_size 40 \
  -apply_ndr none

hang_macro_clocks $macro_clocks
