# ============================================================================
# routing.tcl : H-tree nets kept on M6 and M7
# ============================================================================

# The layer range of a net lives in the session, not in the database, so
# each routing stage sets it again on the nets that the H-tree made.
set tree_nets [get_nets -quiet {clk_root_out clk_centre_out clk_west_out clk_east_out clk_tap_*_out clk_pin_*_out}]
if {[llength $tree_nets] != 12} { error "routing: [llength $tree_nets] of 12 H-tree nets found" }
set_net_routing -layers M6-M7 $tree_nets
