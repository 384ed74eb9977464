# ============================================================================
# check_floorplan.tcl : placed level against its floorplan and scan targets
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl
source $flow_dir/common/query.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
read_db $build_dir/2_place.odb
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set failures 0
proc verdict {item pass detail} {
  global level failures
  if {!$pass} { incr failures }
  puts "check_floorplan $level [expr {$pass ? "PASS" : "FAIL"}] $item $detail"
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Side of an instance that carries its master's west pin edge
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}

set die [$block getDieArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ---------------------------------------------------------------- outline
if {$level eq "pdsc_slice"} {
  set steps [expr {$die_width / $width_step}]
  verdict outline [expr {abs($steps - round($steps)) < 1e-6 && $die_x0 == 0 && $die_y0 == 0}] \
    [format "%.3f x %.3f um, width %.2f steps of %.3f um" $die_width $die_height $steps $width_step]
} else {
  set aspect [expr {$die_width / $die_height}]
  verdict aspect [expr {abs($aspect - $top_aspect) <= 0.1}] \
    [format "%.3f x %.3f um, %.3f:1, target %.1f:1 with the long side south" $die_width $die_height $aspect $top_aspect]
}

# ------------------------------------------------------------ utilization
# Starting utilization counts the synthesized cells and the macros over the
# core, before scan, taps and repair.
if {$level eq "pdsc_slice"} {
  set netlist [open $::env(NETLIST)]
  set synth_area 0.0
  set unknown {}
  foreach line [split [read $netlist] "\n"] {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> cell]} { continue }
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { lappend unknown $cell; continue }
    set synth_area [expr {$synth_area + [master_area $master]}]
  }
  close $netlist
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set start [expr {100.0 * $synth_area / $core_area}]
  verdict utilization [expr {[llength $unknown] == 0 && abs($start - 100.0 * $utilization) <= 1.0}] \
    [format "%.2f%% of %.0f um2, target %.0f%% +-1, %d cells without a view" \
      $start $core_area [expr {100.0 * $utilization}] [llength $unknown]]
}

# --------------------------------------------------------------- keep-outs
# No cell within the halo of a macro or partition
set intruders 0
set first ""
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set x0 [expr {$x0 - $macro_halo + 0.001}]
  set y0 [expr {$y0 - $macro_halo + 0.001}]
  set x1 [expr {$x1 + $macro_halo - 0.001}]
  set y1 [expr {$y1 + $macro_halo - 0.001}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    lassign [box_um [$inst getBBox]] a0 b0 a1 b1
    if {$a1 > $x0 && $a0 < $x1 && $b1 > $y0 && $b0 < $y1} {
      incr intruders
      if {$first eq ""} { set first "[$inst getName] at [$macro getName]" }
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells inside a ${macro_halo} um halo $first"

# ------------------------------------------------------- macro orientation
if {$level eq "pdsc_slice"} {
  # Line buffers in facing pairs, west of the middle of the partition
  set rams {}
  foreach path $line_macros { lappend rams [find_macro $path] }
  set rams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams]
  set sides {}
  foreach ram $rams { lappend sides [pin_side $ram] }
  lassign [box_um [[lindex $rams 0] getBBox]] - - first_east -
  lassign [box_um [[lindex $rams 1] getBBox]] second_west - - -
  lassign [box_um [[lindex $rams 2] getBBox]] - - third_east -
  lassign [box_um [[lindex $rams 3] getBBox]] fourth_west - last_east -
  set channels [list [expr {$second_west - $first_east}] [expr {$fourth_west - $third_east}]]
  set pass [expr {$sides eq {east west east west} && [lindex $channels 0] >= 14.0 && [lindex $channels 1] >= 14.0
                  && $last_east <= $die_width / 2.0}]
  verdict macro_orientation $pass \
    [format "line-buffer pin edges %s, channels %.2f and %.2f um, pairs end at x %.2f" $sides {*}$channels $last_east]

  # Bands above and below the pairs
  lassign [box_um [[lindex $rams 0] getBBox]] - ram_y0 - ram_y1
  set bands [expr {($ram_y0 - $die_y0) + ($die_y1 - $ram_y1)}]
  verdict bands [expr {$bands >= $band_height - 0.001}] [format "%.2f um in all, target %.0f um" $bands $band_height]

  # History macro pin edge turned away from the pairs
  set history [find_macro $history_macro]
  lassign [box_um [$history getBBox]] hx0 - hx1 -
  set facing [expr {[pin_side $history] eq "east" ? $hx1 : $hx0}]
  set blocked 0
  foreach ram $rams {
    lassign [box_um [$ram getBBox]] rx0 - rx1 -
    if {abs($rx1 - $facing) < 2.0 * $macro_halo + 0.1 || abs($rx0 - $facing) < 2.0 * $macro_halo + 0.1} { set blocked 1 }
  }
  verdict history_orientation [expr {!$blocked}] "pin edge [pin_side $history] at x [format %.2f $facing]"
} else {
  # Slices turn their pin edges to the spine, spine macros to its logic
  set wrong {}
  foreach name $slices {
    set inst [$block findInst $name]
    lassign [box_um [$inst getBBox]] x0 - x1 -
    set spine_side [expr {$x1 <= $die_width / 2.0 ? "east" : "west"}]
    if {([$inst getOrient] eq "R0" ? "east" : "west") ne $spine_side} { lappend wrong $name }
  }
  foreach path [concat $rate_macros $fifo_macros] {
    set inst [find_macro $path]
    lassign [box_um [$inst getBBox]] x0 - x1 -
    set outward [expr {($x0 + $x1) / 2.0 < $die_width / 2.0 ? "west" : "east"}]
    if {[pin_side $inst] ne $outward} { lappend wrong $path }
  }
  verdict macro_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] turned wrong $wrong"

  # Channels between north and south slices
  set gaps {}
  foreach {south north} {u_slice0 u_slice1 u_slice3 u_slice2} {
    lassign [box_um [[$block findInst $south] getBBox]] - - - top_of_south
    lassign [box_um [[$block findInst $north] getBBox]] - bottom_of_north - -
    lappend gaps [format %.3f [expr {$bottom_of_north - $top_of_south}]]
  }
  set pass 1
  foreach gap $gaps { if {$gap < 0 || $gap > $channel_height} { set pass 0 } }
  verdict channels $pass "$gaps um, target at most $channel_height um"
}

# --------------------------------------------------------------- pin sides
set misplaced {}
set positions {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { lappend misplaced [$bterm getName]; continue }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  dict set positions [$bterm getName] [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  if {$level eq "pdsc_slice"} {
    if {abs($x1 - $die_x1) > 0.001} { lappend misplaced [$bterm getName] }
  } elseif {abs($y0 - $die_y0) > 0.001} {
    lappend misplaced [$bterm getName]
  }
}
if {$level eq "pdsc_slice"} {
  set clk_offset [expr {[lindex [dict get $positions clk] 1] - $die_height / 2.0}]
  verdict pin_sides [expr {[llength $misplaced] == 0 && abs($clk_offset) <= 1.0}] \
    [format "%d pins off the east edge %s, clk %.2f um from the middle" [llength $misplaced] [lrange $misplaced 0 3] $clk_offset]
} else {
  set clk_x [lindex [dict get $positions clk] 0]
  set sides 0
  dict for {name position} $positions {
    set x [lindex $position 0]
    if {[string match pix_* $name] && $x >= $clk_x} { incr sides }
    if {[string match out_* $name] && $x <= $clk_x} { incr sides }
  }
  set clk_offset [expr {$clk_x - $die_width / 2.0}]
  verdict pin_sides [expr {[llength $misplaced] == 0 && $sides == 0 && abs($clk_offset) <= 1.0}] \
    [format "%d pins off the south edge %s, %d on the wrong side of clk, clk %.2f um from the centre" \
      [llength $misplaced] [lrange $misplaced 0 3] $sides $clk_offset]
}

# ------------------------------------------------------------------ chains
# Each chain is traced from its scan input through SI and QN, across any
# buffer or inverter that repair put on the way and the scan_en gates at
# its ends, which pass the chain on their A pin.
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]
                || ([string match scan_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend loads [$bterm getName] }
    }
  }
  return $loads
}

# Spare flops stay off the chains
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  if {[string match spare_c* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set lengths {}
set chain_ends {}
set broken {}
set seen [dict create]
foreach bit $scan_bits {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} { lappend broken "$bit:[llength $loads]"; break }
    set next [lindex $loads 0]
    if {$next eq "scan_out\[$bit\]"} { break }
    if {[string match scan_out* $next] || [dict exists $seen $next]} { lappend broken "$bit:$next"; break }
    dict set seen $next 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  lappend chain_ends $last
}
# Registers fed from a port through buffers and inverters only, by the pin
# that they take it on, with the inversions on the way
proc fed_from {net pin} {
  set reached {}
  set inverted {}
  set widest 0
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq $pin} {
        if {$parity} { lappend inverted $inst } else { lappend reached $inst }
      } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
        set next [expr {$kind eq "INV" ? !$parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $next] }
        }
      }
    }
  }
  return [list $reached $inverted $widest]
}

set stage_ends {}
foreach port $async_inputs {
  foreach stage [lindex [fed_from [[$block findBTerm $port] getNet] D] 0] {
    if {[lsearch -exact $chain_ends $stage] >= 0} { lappend stage_ends [$stage getName] }
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set chained  [tcl::mathop::+ {*}$lengths]
verdict scan_chains [expr {[llength $broken] == 0 && $longest - $shortest <= 1 && $chained == $scan_flops
                           && [llength $stage_ends] == 0}] \
  "[llength $scan_bits] chains of $shortest to $longest flops, $chained of $scan_flops flops chained,\
 $spare_flops spare flops off the chains, broken $broken, ends on a synchronizer $stage_ends"

# scan_en reaches every scan flop through a buffer tree
lassign [fed_from [[$block findBTerm scan_en] getNet] SE] enabled inverted widest
set reached [llength $enabled]
verdict scan_enable [expr {$reached == $scan_flops && [llength $inverted] == 0 && $widest <= 32}] \
  "$reached of $scan_flops SE pins on the scan_en tree, [llength $inverted] inverted, widest net $widest pins"

# ---------------------------------------------------------- routing layers
set top_signal [expr {$level eq "pdsc_slice" ? "M5" : "M7"}]
lassign [split $signal_layers -] - highest
set tech [[ord::get_db] getTech]
set limit [[$tech findLayer $top_signal] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend above [$bterm getName] }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set name [[$box getTechLayer] getName]
      if {[lsearch -exact $supply_layers $name] < 0} { lappend supply_layers $name }
    }
  }
}
set supply_layers [lsort $supply_layers]
# Partitions keep their grid to M5, the top carries its mesh on M8 and M9
if {$level eq "pdsc_slice"} {
  set supply_pass [expr {[lindex [lsort -dictionary $supply_layers] end] eq "M5"}]
} else {
  set supply_pass [expr {[lsearch -exact $supply_layers M8] >= 0 && [lsearch -exact $supply_layers M9] >= 0}]
}
verdict routing_layers [expr {$highest eq $top_signal && [llength $above] == 0 && $supply_pass}] \
  "signals $signal_layers (target up to $top_signal), [llength $above] pins above it, supply on $supply_layers"

# ----------------------------------------------------------------- verdict
puts "check_floorplan $level: $failures failed"
if {$failures} { exit 1 }
