# ============================================================================
# groute.tcl : global route and timing repair on its wires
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
read_db $build_dir/3_cts.odb
pad_hold_cells
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ----------------------------------------------------------- global route
# The route is kept even with overflow, so that repair and the figures of
# the stage can be judged. Detailed routing then refuses any overflow that
# is not a gcell edge at a macro's pin edge (see route.tcl).
set_routing_layers -signal $signal_layers -clock [expr {[info exists clock_layers] ? $clock_layers : $signal_layers}]
if {[file exists $flow_dir/$level/routing.tcl]} { source $flow_dir/$level/routing.tcl }
global_route -congestion_report_file $build_dir/4_groute.congestion.rpt -allow_congestion -verbose

# ----------------------------------------------------------- setup repair
# Slew and load limits first, since a long wire that the global route
# found is a slew miss before it is a setup one.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
detailed_placement
global_route -end_incremental

write_db  $build_dir/4_groute.odb
write_def $build_dir/4_groute.def

# ----------------------------------------------------------------- reports
read_sdc $::env(FUNC_SDC)
estimate_parasitics -global_routing
report_clock_tree 4_groute
report_stage 4_groute
report_corners 4_groute
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_corners 4_groute flow
