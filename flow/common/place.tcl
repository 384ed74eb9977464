# ============================================================================
# place.tcl : placement stage of a level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
foreach lib [concat [corner_libs SS] $sram_libs $block_libs(SS)] { read_liberty $lib }
read_db $build_dir/1_floorplan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ------------------------------------------------------------ port buffers
# Each port meets a buffer of its own, so that no logic behind it is driven
# or loaded straight from outside the level.
buffer_ports -inputs -outputs

# ------------------------------------------------------ global placement
set place_density 0.68
global_placement -timing_driven -density $place_density

# Constraints of the timing views
# The views keep the flow's constraints, scan_en free, but write_timing_model
# counts a port's driving cell into every arc of the view, so the views are
# timed from a copy without the drivers.
write_sdc -no_timestamp $build_dir/2_place.sdc

set source [open $build_dir/2_place.sdc]
set target [open $build_dir/2_place.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} { puts $target $line }
}
close $source
close $target

# ------------------------------------------------------------- scan chains
set chain_inputs  {}
set chain_outputs {}
foreach bit $scan_bits {
  lappend chain_inputs  "scan_in\[$bit\]"
  lappend chain_outputs "scan_out\[$bit\]"
}
stitch_scan_chains $chain_inputs $chain_outputs $scan_port_side [first_stages $async_inputs]

# ------------------------------------------------------------ spare cells
source $flow_dir/common/spares.tcl
place_spares [spare_centres $spare_pitch $spare_pitch] $spare_mix $spare_mix_alternate

# --------------------------------------------------------- design repair
# scan_en reaches every flop, so a fanout bound gives it a buffer tree
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------- setup repair
# Setup is repaired in functional mode, as sign-off times it. With scan_en
# held low the timer takes the state-dependent arcs of cells such as OA332,
# which read up to 24 ps slower each than the arcs that it takes with
# scan_en free, so the flow's constraints alone hide misses.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup

# ---------------------------------------------------- detailed placement
# A second setup repair on the legal places takes the last long wires,
# which the estimate before legalizing had put short.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
prune_spare_flops
hold_spares
report_spares 2_place

write_db  $build_dir/2_place.odb
write_def $build_dir/2_place.def

# ----------------------------------------------------------------- reports
estimate_parasitics -placement
source $flow_dir/common/report.tcl
report_stage 2_place
