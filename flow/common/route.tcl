# ============================================================================
# route.tcl : detailed route of a level
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/query.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/4_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ----------------------------------------------------------- global route
# Overflow is allowed only on gcell edges within 3 um of a macro, where a
# gcell straddles the macro's pin edge and counts the pin's own entry as
# over capacity, or a channel mouth is short by a track that the detailed
# router finds. Any other overflow stops the stage.
set_routing_layers -signal $signal_layers -clock [expr {[info exists clock_layers] ? $clock_layers : $signal_layers}]
if {[file exists $flow_dir/$level/routing.tcl]} { source $flow_dir/$level/routing.tcl }
set congestion $build_dir/5_route.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion

set macro_reach 3.0
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_reach}] [expr {[um [$box yMin]] - $macro_reach}] \
    [expr {[um [$box xMax]] + $macro_reach}] [expr {[um [$box yMax]] + $macro_reach}]]
}
set overflow 0
set stray    0
if {[file exists $congestion]} {
  set stream [open $congestion]
  set report [read $stream]
  close $stream
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    incr overflow
    set near 0
    foreach box $macro_boxes {
      lassign $box mx0 my0 mx1 my1
      if {$x1 >= $mx0 && $x0 <= $mx1 && $y1 >= $my0 && $y0 <= $my1} { set near 1 }
    }
    if {!$near} { incr stray }
  }
  if {$overflow != [regexp -all -line {^violation type} $report]} {
    error "route: unparsed lines in $congestion"
  }
}
puts "route: $overflow overflowing gcell edges, $stray away from macros"
if {$stray > 0} { error "route: $stray overflowing gcell edges away from macros" }

# Detailed routing starts only with setup nearly met on the global routes
set setup_floor -40
estimate_parasitics -global_routing
set setup [sta::worst_slack -max -scene SS]
if {$setup < $setup_floor} {
  error [format "route: setup at SS is %.1f ps on the global routes, below %d ps" $setup $setup_floor]
}

# --------------------------------------------------------- detailed route
# The kit has no antenna rules, so the router's own antenna step has
# nothing to cure here. Wires start on M2 and reach the cells' M1 pins by
# V1 alone: an M1 wire joined to a pin changes the pin's width at its V0,
# which the kit's deck flags (V0.M1.AUX.3).
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           $build_dir/5_route.drc.rpt \
  -verbose              1

write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def
