# ============================================================================
# cts.tcl : clock tree and timing repair of a level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/corners.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/2_place.odb
pad_hold_cells
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Clock wires are estimated on M5, whose resistance is under half the
# platform's clock figure.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------- clock tree
# A tree of the two largest buffers with leaves at 45 ps of slew is two
# levels shallower than the default one, and about 90 ps earlier. Its
# buffers are SLVT, which takes about a tenth off the insertion of an LVT
# tree for a few hundred cells.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers     {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_macro_buffer BUFx12_ASAP7_75t_SL
set clock_macro_lift   3
set clock_max_slew    45
set clock_max_skew    50
set block             [ord::get_db_block]
source $flow_dir/common/spares.tcl
source $flow_dir/$level/clock.tcl

# ------------------------------------------------------------ scan order
source $flow_dir/common/scan.tcl
reorder_scan_chains $scan_bits [first_stages $async_inputs]

# ------------------------------------------------------ constraints again
# With the tree built the port budgets count from the registers' mean
# arrival, which the constraints read at this point.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_tree 3_tree

# ----------------------------------------------------------- setup repair
set setup_margin 5
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ---------------------------------------------------- detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

# ----------------------------------------------------------------- reports
# Setup is reported in functional mode, hold with scan_en free as well.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_tree 3_cts
report_stage 3_cts
report_corners 3_cts
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corners 3_cts flow
