# ============================================================================
# layout_report.tcl : cell mix, utilization and outline of one level
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl
source $flow_dir/common/query.tcl

set stage $::env(STAGE)
set rows  [open $::env(REPORT) w]

proc layout_error {message} {
  global level stage
  puts "layout FAIL $level $stage $message"
  exit 1
}

foreach path [list $::env(DB) $::env(NETLIST)] {
  if {![file readable $path]} { layout_error "missing input $path" }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
read_db $::env(DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} { layout_error "$::env(DB) holds [$block getName], not $design" }

proc row {figure value unit limit verdict} {
  global rows level stage
  set line [format "%-10s %-5s %-24s %10s %-4s %-16s %s" $level $stage $figure $value $unit $limit $verdict]
  puts $rows $line
  puts "layout row $line"
}

proc judge {figure value unit kind limit} {
  switch $kind {
    below  { set pass [expr {$value < $limit}];  set text "under $limit" }
    most   { set pass [expr {$value <= $limit}]; set text "at most $limit" }
    near   { lassign $limit target tolerance
             set pass [expr {abs($value - $target) <= $tolerance}]; set text "$target +-$tolerance" }
  }
  row $figure [format %.2f $value] $unit $text [expr {$pass ? "pass" : "miss"}]
}

# ---------------------------------------------------------------- cells
# Hold buffers are the cells that repair_timing -hold inserted, which it
# names hold<N>, and every cell of the kit's hold masters (HB*), which the
# flow frees for hold repair alone. Fill and tap cells count as no cell.
set cells      0
set slvt       0
set cell_area  0.0
set used_area  0.0
set hold_count 0
set hold_named 0
set hold_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} { continue }
  set area [master_area $master]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [string match TAPCELL* $name]} { continue }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt }
  set named [regexp {^hold\d+$} [$inst getName]]
  incr hold_named $named
  if {$named || [string match HB* $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} { layout_error "no standard cells" }
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

row cells $cells "" - info
row cell_area [format %.1f $cell_area] um2 - info
row hold_buffers "$hold_count" "" "$hold_named named" info
judge slvt_share [expr {100.0 * $slvt / $cells}] % most 32
# The top's own delay cells on the partition nets outweigh 7% of its small
# cell area, so its share counts against the whole design below.
set hold_share [expr {100.0 * $hold_area / $cell_area}]
if {$level eq "pdsc_slice"} {
  judge hold_share $hold_share % below 7
} else {
  row hold_share [format %.2f $hold_share] % - info
}
puts $rows [format "raw %s %s cell_area %.3f hold_area %.3f" $level $stage $cell_area $hold_area]

# The design's share adds four slice copies to the top
if {$level eq "pdsc_top" && [info exists ::env(SLICE_FIGURES)]} {
  set stream [open $::env(SLICE_FIGURES)]
  set text [read $stream]
  close $stream
  if {![regexp -line "^raw pdsc_slice $stage cell_area (\\S+) hold_area (\\S+)$" $text -> slice_area slice_hold]} {
    layout_error "no slice figures in $::env(SLICE_FIGURES)"
  }
  set copies [llength $slices]
  judge design_hold_share \
    [expr {100.0 * ($hold_area + $copies * $slice_hold) / ($cell_area + $copies * $slice_area)}] % below 7
}

# ---------------------------------------------------------- utilization
# Starting utilization counts the synthesized cells and the macros over the
# placed core, as the floorplan is sized. The stage's own counts every
# placed cell but fill.
if {$stage eq "place"} {
  set stream [open $::env(NETLIST)]
  set synth_area 0.0
  set unknown {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell]} { continue }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { lappend unknown $cell; continue }
    set synth_area [expr {$synth_area + [master_area $master]}]
  }
  close $stream
  if {[llength $unknown]} { layout_error "[llength $unknown] netlist cells without a view, first [lindex $unknown 0]" }
  if {$synth_area == 0.0} { layout_error "no cells read from $::env(NETLIST)" }
  set start [expr {100.0 * $synth_area / $core_area}]
  if {$level eq "pdsc_slice"} {
    judge starting_utilization $start % near [list [expr {100.0 * $utilization}] 1.0]
  } else {
    row starting_utilization [format %.2f $start] % - info
  }
}
row ${stage}_utilization [format %.2f [expr {100.0 * $used_area / $core_area}]] % - info

# ---------------------------------------------------------------- outline
set die [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
row die "[format %.3f $width]x[format %.3f $height]" um - info
if {$level eq "pdsc_top"} {
  judge aspect [expr {$width / $height}] ":1" near [list $top_aspect 0.1]
  row long_side [expr {$width > $height ? "south" : "west"}] "" south \
    [expr {$width > $height ? "pass" : "miss"}]

  # Channels between north and south slices
  foreach {south north} {u_slice0 u_slice1 u_slice3 u_slice2} {
    set lower [$block findInst $south]
    set upper [$block findInst $north]
    if {$lower eq "NULL" || $upper eq "NULL"} { layout_error "no slice instance $south or $north" }
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {$gap < 0} { layout_error "$south and $north overlap" }
    judge channel_${south}_$north $gap um most $channel_height
  }
}

close $rows
puts "layout report $level $stage done"
