# ============================================================================
# floorplan.tcl : floorplan stage of a level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/pins.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
foreach lib [concat [corner_libs SS] $sram_libs $block_libs(SS)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

source $flow_dir/$level/floorplan.tcl

swap_scan_flops scan_en
global_connect

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
