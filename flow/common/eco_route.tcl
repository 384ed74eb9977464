# ============================================================================
# eco_route.tcl : edits and routing of a metal-only ECO
# ============================================================================
#
# Environment, besides LEVEL, BUILD_DIR, THREADS, SDC and FUNC_SDC:
#   ECO_START   folder of the released level, with final.odb and final.def
#   ECO_EDITS   edit list (net, disconnect, connect), applied in order
#   ECO_LAYERS  routing layers of the changed nets (M2-M3)
# BUILD_DIR, which must not be ECO_START, receives the final database,
# DEF, netlist, constraints and SPEF, and the figures in eco_route.rpt.

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/corners.tcl

set started    [clock seconds]
set start_dir  [file normalize $::env(ECO_START)]
set edits      [file normalize $::env(ECO_EDITS)]
set out_dir    [file normalize $build_dir]
set range      [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "M2-M3"}]
if {$start_dir eq $out_dir} { error "eco_route: ECO_START is the output folder $out_dir" }

# ------------------------------------------------------------- work folder
# Earlier results go first and the new ones are moved in at the very end,
# so that a failed run leaves no final database behind.
set outputs {final.odb final.def final.v final.sdc final.views.sdc final.spef
             eco_route.rpt eco_route.layers.rpt eco_route.drc.rpt}
file mkdir $out_dir
foreach name $outputs { file delete -force $out_dir/$name }
set build_dir $out_dir/eco_route.tmp
file delete -force $build_dir
file mkdir $build_dir

# ------------------------------------------------------------------ design
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $start_dir/final.odb
set block [ord::get_db_block]

# Master, place, orientation and status of every instance
proc cell_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
set start_cells  [cell_table]
set start_layers [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]

# ------------------------------------------------------------------- edits
# Spare gates, tie cells and tie nets are dont_touch. The mark is lifted
# for the edits and the route, and put back on the same objects after them.
set locked_insts {}
set locked_nets  {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend locked_insts $inst; $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { lappend locked_nets $net; $net setDoNotTouch 0 }
}

proc edit_pin {fields count where} {
  set block [ord::get_db_block]
  if {[llength $fields] != $count} { error "$where: [lindex $fields 0] takes [expr {$count - 1}] fields" }
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} { error "$where: no instance [lindex $fields 1]" }
  set iterm [$inst findITerm [lindex $fields 2]]
  if {$iterm eq "NULL"} { error "$where: [lindex $fields 1] has no pin [lindex $fields 2]" }
  if {[$iterm getSigType] in {POWER GROUND}} { error "$where: [lindex $fields 2] is a supply pin" }
  return $iterm
}

set touched    [dict create]
set gained     [dict create]
set operations 0
set stream [open $edits]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
  set fields [split $line "\t"]
  set where "eco_route: $edits line $number"
  switch -- [lindex $fields 0] {
    net {
      if {[llength $fields] != 2} { error "$where: net takes one name" }
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} { error "$where: net $name exists" }
      odb::dbNet_create $block $name
      dict set touched $name 1
    }
    disconnect {
      set iterm [edit_pin $fields 3 $where]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "$where: [lindex $fields 1]/[lindex $fields 2] is on no net" }
      dict set touched [$net getName] 1
      dict unset gained $iterm
      $iterm disconnect
    }
    connect {
      set iterm [edit_pin $fields 4 $where]
      if {[$iterm getNet] ne "NULL"} {
        error "$where: [lindex $fields 1]/[lindex $fields 2] is on [[$iterm getNet] getName]; disconnect it first"
      }
      set net [$block findNet [lindex $fields 3]]
      if {$net eq "NULL"} { error "$where: no net [lindex $fields 3]" }
      if {[$net isSpecial]} { error "$where: [lindex $fields 3] is a special net" }
      $iterm connect $net
      dict set touched [$net getName] 1
      dict set gained $iterm $net
    }
    default { error "$where: unknown operation [lindex $fields 0]" }
  }
  incr operations
}
close $stream
if {$operations == 0} { error "eco_route: $edits holds no edit" }

puts "eco_route: $operations edits, [dict size $touched] nets gained or lost a pin"

# ---------------------------------------------------------------- held nets
# The router moves wires of nets that it was not asked to route, to make
# room, so every other net is made special for the route, with its shapes
# as special wires, and gets its own wire back afterwards.
set held   {}
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
  }
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco_route: [llength $held] nets held"

# ------------------------------------------------------------ touched nets
# Touched nets keep their wires. The router takes out what no longer leads
# to a pin and adds the new connections, and the layers above the allowed
# ones are closed by obstructions except around the touched nets' own
# shapes, so that it can keep those but lay no new metal there.
# The kept shapes get 0.1 um of clearance. At 0.03 um or less the kit's
# end-of-line and corner rules tore them out, and at 0.2 um the router
# shifted kept wires by a track and laid other nets' wires in the gaps.
set keep_clearance 0.1
set tech      [$block getTech]
set level_top [lindex [split $signal_layers -] 1]
lassign [split $range -] bottom top
foreach layer [list $bottom $top] {
  if {[$tech findLayer $layer] eq "NULL"} { error "eco_route: ECO_LAYERS $range names no layer $layer" }
}
set top_number   [[$tech findLayer $top] getNumber]
set level_number [[$tech findLayer $level_top] getNumber]
set bottom_number [[$tech findLayer $bottom] getNumber]
if {$top_number > $level_number || $bottom_number > $top_number
    || $bottom_number < [[$tech findLayer [lindex [split $signal_layers -] 0]] getNumber]} {
  error "eco_route: ECO_LAYERS $range is not within the level's $signal_layers"
}

array unset holes
set gap [dbu $keep_clearance]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} { continue }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set pieces {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      foreach part [$via getBoxes] {
        lappend pieces [$part getTechLayer] [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    } else {
      lappend pieces [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach {layer rect} $pieces {
      if {[$layer getNumber] <= $top_number} { continue }
      lassign $rect x0 y0 x1 y1
      lappend holes([$layer getName]) [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    }
  }
}

# Rectangles of the die outside the holes, in columns between hole edges
proc open_area {die holes} {
  lassign $die dx0 dy0 dx1 dy1
  set xs [list $dx0 $dx1]
  foreach hole $holes { lappend xs [lindex $hole 0] [lindex $hole 2] }
  set xs [lsort -integer -unique [lmap x $xs { expr {min(max($x, $dx0), $dx1)} }]]
  set rects {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $x0 && $hx1 >= $x1} { lappend spans [list $hy0 $hy1] }
    }
    set y $dy0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} { lappend rects [list $x0 $y $x1 [expr {min($y0, $dy1)}]] }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $dy1} { lappend rects [list $x0 $y $x1 $dy1] }
  }
  return $rects
}

set die [$block getDieArea]
set die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] <= $top_number || [$layer getNumber] > $level_number} { continue }
  if {[$layer getType] ni {ROUTING CUT}} { continue }
  set layer_holes [expr {[info exists holes([$layer getName])] ? $holes([$layer getName]) : {}}]
  foreach rect [open_area $die $layer_holes] {
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
  }
}

# The route runs twice. The first, with the gained pins still off their
# nets, takes the dead ends off the nets that lost pins, since an old via
# left on a pin that has changed nets can be its only way in (DRT-0073 on
# an SDFHx2 D pin). The second connects the gained pins.
# The router counts the held nets' shapes under the obstructions too, so
# only markers on a touched net count here. The check of the whole level
# follows once the obstructions are gone.
set markers 0
foreach pass {prune connect} {
  if {$pass eq "connect"} {
    dict for {iterm net} $gained { $iterm connect $net }
  } else {
    dict for {iterm net} $gained { $iterm disconnect }
  }
  set report $build_dir/eco_route.$pass.rpt
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $level_top -no_timing \
    -output_drc $report -verbose 1
  set stream [open $report]
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $stream]] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $touched $name]} { incr markers; break }
    }
  }
  close $stream
}
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
foreach inst $locked_insts { $inst setDoNotTouch 1 }
foreach net $locked_nets { $net setDoNotTouch 1 }
puts "eco_route: [dict size $touched] nets routed with new metal on $range, $markers router markers on them"
if {$markers > 0} { error "eco_route: $markers router markers on the touched nets, see $build_dir/eco_route.*.rpt" }

# ---------------------------------------------------------- held nets back
foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  if {$wire ne "NULL"} { $wire attach $net }
}
$block setMinRoutingLayer [lindex $start_layers 0]
$block setMaxRoutingLayer [lindex $start_layers 1]

# ------------------------------------------------------------------ checks
# Cells against the start, then router DRC, opens and unrouted nets on the
# whole level
set end_cells [cell_table]
set cells_added   0
set cells_removed 0
set cells_moved   0
set cells_resized 0
dict for {name place} $start_cells {
  if {![dict exists $end_cells $name]} { incr cells_removed; continue }
  set end [dict get $end_cells $name]
  if {[lindex $place 0] ne [lindex $end 0]} { incr cells_resized }
  if {[lrange $place 1 end] ne [lrange $end 1 end]} { incr cells_moved }
}
dict for {name place} $end_cells {
  if {![dict exists $start_cells $name]} { incr cells_added }
}
set cell_changes [expr {$cells_added + $cells_removed + $cells_moved + $cells_resized}]

drt::check_drc -output_file $build_dir/eco_route.drc.rpt
set stream [open $build_dir/eco_route.drc.rpt]
set router_drc [regexp -all -line {^violation type} [read $stream]]
close $stream

set wiring_faults [check_wiring -verbose]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco_route: cells changed $cell_changes, router DRC $router_drc, wiring faults $wiring_faults, unrouted [llength $unrouted]"
if {$cell_changes > 0} {
  error "eco_route: $cells_added cells added, $cells_removed removed, $cells_moved moved, $cells_resized resized"
}
if {$router_drc > 0} { error "eco_route: $router_drc router DRC violations, see $build_dir/eco_route.drc.rpt" }
if {$wiring_faults > 0} { error "eco_route: $wiring_faults opens or other wiring faults" }
if {[llength $unrouted] > 0} { error "eco_route: unrouted nets [lrange $unrouted 0 9]" }

# ---------------------------------------------------------------- database
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ------------------------------------------------------------ layer changes
# Every net's wires and vias are compared by layer with the released DEF.
# Only nets that the edits touched may differ, and nothing else may.
exec python3 [file dirname $flow_dir]/scripts/eco_compare.py $start_dir/final.def $build_dir/final.def \
  --lef $tech_lef --report $build_dir/eco_route.layers.rpt
set stream [open $build_dir/eco_route.layers.rpt]
set comparison [read $stream]
close $stream
foreach key {cells_added cells_removed cells_resized cells_moved sections_changed nets_rerouted layers_changed} {
  if {![regexp -line "^$key +(.*)\$" $comparison - value]} { error "eco_route: no $key in the layer comparison" }
  set figure($key) [string trim $value]
}
foreach key {cells_added cells_removed cells_resized cells_moved} {
  if {$figure($key) != 0} { error "eco_route: the DEF comparison gives $key $figure($key)" }
}
if {$figure(sections_changed) ne "-"} { error "eco_route: DEF sections changed: $figure(sections_changed)" }
set strays {}
foreach {- name} [regexp -all -inline -line {^net (\S+) } $comparison] {
  if {![dict exists $touched $name]} { lappend strays $name }
}
if {[llength $strays] > 0} { error "eco_route: nets that no edit touched changed: [lrange $strays 0 9]" }

# ------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $build_dir/final.sdc

# Copy of the constraints without the port drivers, for the timing views
set source [open $build_dir/final.sdc]
set target [open $build_dir/final.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} { puts $target $line }
}
close $source
close $target

# ----------------------------------------------------------------- figures
# The level has filler cells and no metal fill. No cell moved, so no
# filler is taken out or put back, and there is no fill to redo.
# The level's layers from M1 up that hold no change, which sign-off's
# frozen check can hold
set kept {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getNumber] < [[$tech findLayer M1] getNumber]} { continue }
  if {[$layer getNumber] > $level_number} { continue }
  if {[$layer getName] ni [split $figure(layers_changed) " "]} { lappend kept [$layer getName] }
}
set above {}
foreach layer [split $figure(layers_changed) " "] {
  if {$layer ne "-" && [[$tech findLayer $layer] getNumber] > [[$tech findLayer $top] getNumber]} { lappend above $layer }
}
set stream [open $build_dir/eco_route.rpt w]
puts $stream "stage            eco_route"
puts $stream "start            $start_dir"
puts $stream "edits            $edits"
puts $stream "edit_lines       $operations"
puts $stream "cells_checked    [dict size $start_cells]"
puts $stream "cells_added      $figure(cells_added)"
puts $stream "cells_removed    $figure(cells_removed)"
puts $stream "cells_moved      $figure(cells_moved)"
puts $stream "cells_resized    $figure(cells_resized)"
puts $stream "nets_touched     [dict size $touched]"
puts $stream "nets_rerouted    $figure(nets_rerouted)"
puts $stream "routing_layers   $range"
puts $stream "layers_changed   $figure(layers_changed)"
puts $stream "layers_above     [expr {[llength $above] ? $above : "-"}]"
puts $stream "layers_kept      [expr {[llength $kept] ? $kept : "-"}]"
foreach line [regexp -all -inline -line {^layer .*$} $comparison] { puts $stream $line }
puts $stream "refill           none (filler cells only, none moved; the flow has no metal fill)"
puts $stream "router_drc       $router_drc"
puts $stream "wiring_faults    $wiring_faults"
puts $stream "unrouted_nets    [llength $unrouted]"
close $stream

# ------------------------------------------------------------------ timing
read_sdc $::env(FUNC_SDC)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners eco_route
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SDC)
report_corners eco_route flow

set stream [open $build_dir/eco_route.rpt a]
puts $stream "runtime_s        [expr {[clock seconds] - $started}]"
close $stream

# ------------------------------------------------------------------ results
foreach name $outputs { file rename -force $build_dir/$name $out_dir/$name }
file delete -force $build_dir
puts [read [open $out_dir/eco_route.rpt]]
