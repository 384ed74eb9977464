# ============================================================================
# eco.tcl : timing repair on the routed database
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
read_db $build_dir/5_route.odb
pad_hold_cells
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set rules $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------ constraints
# scan_en stays free so that hold repair holds the shift paths too. No
# mode times its setup: functional mode holds it at 0 and shift mode at 1
# by case analysis (specification, section 10.3; integration notes,
# section 6). Left in, its setup at the functional clock would have the
# repair size its tree for a path that neither mode has, so this session
# leaves it out of setup repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_false_path -setup -from [get_ports scan_en]

extract_parasitics -for_timing -ext_model_file $rules
if {[file exists $flow_dir/$level/balance.tcl]} { source $flow_dir/$level/balance.tcl }

# The port budgets count from the registers' mean arrival as the
# constraints are read, so they are read again on the balanced tree. Left
# at the arrival before balancing, the repair met hold at 8 ps on the
# input ports that the final reports then put at 1 ps.
read_sdc $::env(SDC)
set_false_path -setup -from [get_ports scan_en]
set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "pdsc_slice"} { continue }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::is_clock $pin]} { lappend sram_clocks $pin }
  }
}
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
file delete -force $build_dir/5_before.rpt
report_corners 5_before flow

# ------------------------------------------------------ macro input hold
# The repair places no cell inside a region that a group holds. A level
# that names a target pads its macro inputs under it with a delay cell in
# their channel (macro_hold.tcl) ahead of the repair, and is routed again,
# so that the repair's rounds see the padded and rerouted level: padded
# after them, the full reroute moved clock wires and left -1.0 ps of hold
# at FF elsewhere.
if {[info exists macro_hold_target] && [llength [info procs reroute_all]]} {
  source $flow_dir/common/macro_hold.tcl
  set padded [pad_macro_inputs $macro_hold_target $macro_hold_setup $macro_hold_cells]
  puts "eco: $padded macro inputs under $macro_hold_target ps of hold at FF padded"
  if {$padded > 0} {
    detailed_placement
    reroute_all
    extract_parasitics -for_timing -ext_model_file $rules
  }
}

# ------------------------------------------------------------------ repair
# Each round repairs on extracted wires, routes the changed nets and
# extracts again, and a round that loses is taken back. Hold is repaired
# here alone, on the balanced tree and the routed wires: padded at the
# tree and global-route stages, most hold buffers of release 1.0 kept
# over 20 ps of slack once routed. The kit's hold cells (HB*), each the
# delay of several BUFx2, are freed for this call.
unset_dont_use {HB*}
repair_routed_timing \
  -recover \
  -setup_margin $eco_setup_margin \
  -hold_margin  $eco_hold_margin \
  -extract_args [list -ext_model_file $rules] \
  -route_args   [list -bottom_routing_layer M2 -top_routing_layer [lindex [split $signal_layers -] 1]]

set_dont_use {HB*}

# ------------------------------------------------------------ router markers
# The router can leave a marker in a crowd of hold cells. The cells under
# each marker get two free sites on each side and the level is routed
# again, where its flow can route it whole (the top, in under a minute).
proc router_markers {} {
  global build_dir
  set file $build_dir/5_eco.drc.rpt
  drt::check_drc -output_file $file
  set stream [open $file]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $stream]]
  close $stream
  return [lmap {- x0 y0 x1 y1} $boxes { list $x0 $y0 $x1 $y1 }]
}

if {[llength [info procs reroute_all]]} {
  for {set round 0} {$round < 3} {incr round} {
    set markers [router_markers]
    if {[llength $markers] == 0} { break }
    set crowd {}
    foreach box $markers {
      lassign $box x0 y0 x1 y1
      foreach inst [[ord::get_db_block] getInsts] {
        set cell [$inst getBBox]
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} { continue }
        if {[um [$cell xMin]] <= $x1 && [um [$cell xMax]] >= $x0 && [um [$cell yMin]] <= $y1 && [um [$cell yMax]] >= $y0} {
          lappend crowd $inst
        }
      }
    }
    puts "eco: [llength $markers] router markers, [llength $crowd] cells under them padded"
    set_placement_padding -instances $crowd -left 2 -right 2
    detailed_placement
    reroute_all
  }
}
# A level with an insertion cap (balance.tcl) sizes, last, the leaves that
# the repair's routes left past it (clock_trim.tcl).
if {[info exists insertion_cap]} {
  set sized [size_routed_tail $insertion_cap $fast_buffer {BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    $eco_setup_margin $eco_hold_margin \
    [list -bottom_routing_layer M2 -top_routing_layer [lindex [split $signal_layers -] 1]] \
    [list -ext_model_file $rules]]
  puts "eco: $sized late leaves sized on the routes"
}
check_placement -verbose

write_db  $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

# ----------------------------------------------------------------- reports
read_sdc $::env(FUNC_SDC)
extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_eco
report_corners 5_eco
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SDC)
extract_parasitics -for_timing -ext_model_file $rules
report_corners 5_eco flow
