# ============================================================================
# clock.tcl : H-tree of the top and its local trees
# ============================================================================

source $flow_dir/common/macro_clocks.tcl

set db             [ord::get_db]
set branch_buffer  BUFx16f_ASAP7_75t_L
set tap_buffer     BUFx12_ASAP7_75t_L
set delay_buffer   BUFx4_ASAP7_75t_L
set tree_layers    M6-M7
set tap_inset      4.0

# ------------------------------------------------------------- geometry
# The trunk runs north from the clk pin to the H centre at half the die
# height, and each tap stands a few um into the spine from the clock pin
# of its slice, so the taps are read from the placed partitions.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set die       [$block getDieArea]
set clock_net [[$block findBTerm clk] getNet]
set pin_box   [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x    [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set centre_y  [expr {[um [$die yMax]] / 2.0}]

set taps {}
foreach slice $slices {
  set pin [[$block findInst $slice] findITerm clk]
  lassign [iterm_centre $pin] x y
  set x [expr {$x < $root_x ? $x + $tap_inset : $x - $tap_inset}]
  dict set taps $slice [list $x $y $pin]
  puts [format "clock: tap of %s at (%.2f, %.2f)" $slice $x $y]
}
set west_x [lindex [dict get $taps u_slice0] 0]
set east_x [lindex [dict get $taps u_slice3] 0]

# ----------------------------------------------------------------- sinks
# Registers and clock gates go to the local tree of their quadrant, and
# the SRAMs wait off the clock until those trees stand.
set macro_clocks [hold_macro_clocks]
set spare_clocks [hold_spare_clocks]
set local_sinks  {}
foreach slice $slices { dict set local_sinks $slice {} }
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $slices [[$iterm getInst] getName]] >= 0} { continue }
  $iterm disconnect
  lassign [iterm_centre $iterm] x y
  if {$x < $root_x} {
    set quadrant [expr {$y < $centre_y ? "u_slice0" : "u_slice1"}]
  } else {
    set quadrant [expr {$y < $centre_y ? "u_slice3" : "u_slice2"}]
  }
  dict lappend local_sinks $quadrant $iterm
}
foreach slice $slices { [lindex [dict get $taps $slice] 2] disconnect }

# ----------------------------------------------------------- H-tree cells
proc tree_buffer {name master x y input} {
  global db block
  set inst   [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set master [$inst getMaster]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
  return $output
}

set trunk  [tree_buffer clk_root   $branch_buffer $root_x [expr {[um [$pin_box yMax]] + 10.0}] $clock_net]
set centre [tree_buffer clk_centre $branch_buffer $root_x $centre_y $trunk]
set west   [tree_buffer clk_west   $branch_buffer $west_x $centre_y $centre]
set east   [tree_buffer clk_east   $branch_buffer $east_x $centre_y $centre]
set tree_nets [list $trunk $centre $west $east]

set local_roots {}
foreach slice $slices side {west west east east} {
  lassign [dict get $taps $slice] x y pin
  set node      [tree_buffer clk_tap_$slice $branch_buffer $x $y [set $side]]
  set partition [tree_buffer clk_pin_$slice $tap_buffer $x [expr {$y + 1.0}] $node]
  set local     [tree_buffer clk_top_$slice $tap_buffer $x [expr {$y - 1.0}] $node]
  $pin connect $partition
  foreach iterm [dict get $local_sinks $slice] { $iterm connect $local }
  lappend tree_nets $node $partition
  dict set local_roots $slice $local
}
detailed_placement

# The H-tree keeps to M6 and M7, and neither repair nor the tree builder
# touches its cells.
foreach net $tree_nets {
  set_net_routing -layers $tree_layers [get_nets [$net getName]]
  set_dont_touch [get_nets [$net getName]]
}
foreach name {clk_root clk_centre clk_west clk_east} { set_dont_touch [get_cells $name] }
foreach slice $slices {
  foreach kind {tap pin top} { set_dont_touch [get_cells clk_${kind}_$slice] }
}

# ----------------------------------------------------------- local trees
# Nets behind the top's clock gates are listed too, so that their branches
# are built and balanced with the rest.
set local_nets [lmap net [dict values $local_roots] { $net getName }]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend local_nets [$gated getName] }
}
clock_tree_synthesis \
  -clk_nets  $local_nets \
  -buf_list  $clock_buffers \
  -max_slew  $clock_max_slew \
  -max_skew  $clock_max_skew \
  -apply_ndr none

# A gated branch arrives later than an ungated one by the gate and the
# tree behind it, which the tree builder does not balance when it is given
# the gated nets. Each gate's clock pin therefore moves up its tree by as
# many buffers as its branch has levels of its own, plus one for the gate.
proc gate_levels {net} {
  set deepest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set deepest [expr {max($deepest, 1 + [gate_levels [[$inst findITerm Y] getNet]])}]
    }
  }
  return $deepest
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set pin    [$inst findITerm CLK]
  set lift   [expr {1 + [gate_levels [[$inst findITerm GCLK] getNet]]}]
  set feed   [$pin getNet]
  set levels 0
  while {$levels < $lift} {
    set driver [leaf_driver $feed]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { break }
    set above [[$driver findITerm A] getNet]
    if {[$above isDoNotTouch]} { break }
    set feed $above
    incr levels
  }
  $pin disconnect
  $pin connect $feed
  puts [format "clock: gate %s up %d of %d levels, on %s" [$inst getName] $levels $lift [$feed getName]]
}

hang_macro_clocks $macro_clocks
hang_spare_clocks $spare_clocks

# ----------------------------------------------------------- delay chains
# The tree builder ignores the slice's insertion, which its timing view
# gives as max_clock_tree_path, so each local tree gets a chain of buffers
# at its root until its registers' mean arrival, less the arrival at the
# slice pin, reaches that insertion.
set view   [open [lindex $block_libs(SS) 0]]
set text   [read $view]
close $view
# The routed view tabulates it by the slew at clk: the first entry, at the
# sharpest slew, is the one the H-tree's buffers come near.
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{[^\}]*?values\("([-0-9.]+)} $text -> insertion]} {
  error "clock: no max_clock_tree_path in [lindex $block_libs(SS) 0]"
}
puts [format "clock: slice insertion %.1f ps from its timing view" $insertion]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

proc quadrant_of {x y} {
  global root_x centre_y
  if {$x < $root_x} { return [expr {$y < $centre_y ? "u_slice0" : "u_slice1"}] }
  return [expr {$y < $centre_y ? "u_slice3" : "u_slice2"}]
}

# Clock arrival at one pin at SS, midway between early and late
proc pin_arrival {name} {
  with_output_to_variable text {report_arrival -scene SS -digits 6 [get_pins $name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  error "clock: no arrival of clk at $name"
}

# Mean arrival of a quadrant's top registers behind its slice pin
proc quadrant_lag {slice} {
  global block
  set sum   0.0
  set count 0
  dict for {pin time} [dict get [::clock_arrival::sinks clk] SS] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    lassign [iterm_centre [$inst findITerm CLK]] x y
    if {[quadrant_of $x $y] ne $slice} { continue }
    set sum [expr {$sum + $time}]
    incr count
  }
  if {$count == 0} { error "clock: no top register in the quadrant of $slice" }
  set pin [pin_arrival $slice/clk]
  puts [format "clock: %s quadrant, %d registers at %.1f ps, slice pin at %.1f ps" $slice $count [expr {$sum / $count}] $pin]
  return [expr {$sum / $count - $pin}]
}

# An SRAM that hangs on a local root ends up behind that root's whole
# chain. In release 1.0 that clocked an output FIFO SRAM 24 ps after the
# gated registers that write it, and its data pins met the SRAM's 50 ps
# hold by 2.2 ps at FF. Such SRAM clock buffers move back up the chain by
# two buffers, which keeps them ahead of the quadrant's registers as the
# slice keeps its SRAMs ahead of its own.
set macro_chain_lead 2

foreach slice $slices {
  set root [dict get $local_roots $slice]
  set chain [list $root]
  lassign [dict get $taps $slice] x y
  set count 0
  estimate_parasitics -placement
  set lag [quadrant_lag $slice]
  set start $lag
  while {$lag < $insertion} {
    if {$count == 24} { error "clock: 24 delay buffers leave $slice's quadrant [expr {$insertion - $lag}] ps early" }
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
      -location [list $x [expr {$y - 2.0}]] -buffer_name clk_delay_$slice -net_name clk_delay_$slice]
    set root [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y]
    set root [$root getNet]
    lappend chain $root
    incr count
    estimate_parasitics -placement
    set lag [quadrant_lag $slice]
  }
  puts [format "clock: %s quadrant %d delay buffers, lag %.1f to %.1f ps behind the slice pin" $slice $count $start $lag]

  set feed [lindex $chain [expr {max(0, $count - $macro_chain_lead)}]]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || ![string match clk_macro_* [[$iterm getInst] getName]]} { continue }
    $iterm disconnect
    $iterm connect $feed
    puts [format "clock: %s on %s, %d delay buffers ahead of the quadrant's registers" \
      [[$iterm getInst] getName] [$feed getName] [expr {$count - [lsearch -exact $chain $feed]}]]
  }
}
detailed_placement
