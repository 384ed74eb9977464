# ============================================================================
# report.tcl : figures of a saved stage
# ============================================================================

# Timing, area and congestion of the stage, in one file for the run records
proc report_stage {stage} {
  global build_dir
  set block  [ord::get_db_block]
  set report $build_dir/$stage.rpt

  set cells 0
  set flops 0
  set slvt  0
  set area  0.0
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} { continue }
    set used [expr {$used + [master_area $master]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    incr cells
    if {[string match SDFH* [$master getName]]} { incr flops }
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [master_area $master]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  # The router writes the congestion file only where a gcell overflows
  set congestion $build_dir/$stage.congestion.rpt
  file delete -force $congestion
  global_route -congestion_report_file $congestion -allow_congestion -verbose
  set overflow 0
  if {[file exists $congestion]} {
    set stream [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $stream]]
    close $stream
  }

  set stream [open $report w]
  puts $stream "stage        $stage"
  puts $stream "cells        $cells"
  puts $stream "scan_flops   $flops"
  puts $stream [format "slvt_pct     %.1f" [expr {100.0 * $slvt / $cells}]]
  puts $stream [format "cell_area    %.1f" $area]
  puts $stream [format "utilization  %.1f" [expr {100.0 * $used / $core_area}]]
  puts $stream [format "wns_ps       %.1f" [sta::worst_slack -max]]
  puts $stream [format "tns_ps       %.1f" [sta::total_negative_slack -max]]
  puts $stream "overflow     $overflow"
  close $stream

  report_design_area
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout}
  puts [read [open $report]]
}
