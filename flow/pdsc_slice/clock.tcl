# ============================================================================
# clock.tcl : slice clock tree from its clk pin
# ============================================================================

source $flow_dir/common/macro_clocks.tcl

set macro_clocks [hold_macro_clocks]
set spare_clocks [hold_spare_clocks]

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

# At a leaf's 20 to 30 fF, BUFx10 is as fast as BUFx12 for a fifth less
# internal power, and its lighter input speeds the level above: on the
# tree of release 1.0 the registers came 3 to 4 ps earlier with it.
set lighter [[ord::get_db] findMaster BUFx10_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} { continue }
  if {[[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} { continue }
  $inst swapMaster $lighter
}

hang_macro_clocks $macro_clocks
hang_spare_clocks $spare_clocks
