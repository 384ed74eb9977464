# ============================================================================
# balance.tcl : delay chains of the top's local trees on routed wires
# ============================================================================

# The chains are first sized on estimated wires, which put the top's clock
# wires two to three times slower than their extraction. On the routed top
# each chain gains or loses delay buffers until its quadrant's registers
# lag the slice pin by the slice's own insertion, within half a buffer.

source $flow_dir/common/macro_clocks.tcl
source $flow_dir/common/clock_trim.tcl

set delay_buffer BUFx4_ASAP7_75t_L
set block        [ord::get_db_block]
set die          [$block getDieArea]
set pin_box      [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x       [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set centre_y     [expr {[um [$die yMax]] / 2.0}]

proc view_insertion {} {
  global block_libs
  set view [open [lindex $block_libs(SS) 0]]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{[^\}]*?values\("([-0-9.]+)} $text -> insertion]} {
    error "balance: no max_clock_tree_path in [lindex $block_libs(SS) 0]"
  }
  return $insertion
}

proc quadrant_of {x y} {
  global root_x centre_y
  if {$x < $root_x} { return [expr {$y < $centre_y ? "u_slice0" : "u_slice1"}] }
  return [expr {$y < $centre_y ? "u_slice3" : "u_slice2"}]
}

proc arrival_at {name} {
  with_output_to_variable text {report_arrival -scene SS -digits 6 [get_pins $name]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "balance: no arrival of clk at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean lag of each quadrant's registers behind its slice pin
proc quadrant_lags {} {
  global block slices
  foreach slice $slices {
    set sum($slice)   0.0
    set count($slice) 0
  }
  dict for {pin time} [dict get [::clock_arrival::sinks clk] SS] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    set box [[$inst findITerm CLK] getBBox]
    set slice [quadrant_of [um [$box xMin]] [um [$box yMin]]]
    set sum($slice) [expr {$sum($slice) + $time}]
    incr count($slice)
  }
  set lags {}
  foreach slice $slices {
    if {$count($slice) == 0} { error "balance: no top register in the quadrant of $slice" }
    dict set lags $slice [expr {$sum($slice) / $count($slice) - [arrival_at $slice/clk]}]
  }
  return $lags
}

# The delay buffer nearest the root of a quadrant's chain, if any
proc first_delay {slice} {
  global block
  foreach iterm [[$block findNet clk_top_${slice}_out] getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_delay_* [$inst getName]]} { return $inst }
  }
  return ""
}

proc add_delay {slice} {
  global block delay_buffer
  set root  [$block findNet clk_top_${slice}_out]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  set box [[$block findInst clk_top_$slice] getBBox]
  insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
    -location [list [um [$box xMin]] [expr {[um [$box yMin]] - 2.0}]] \
    -buffer_name clk_delay_$slice -net_name clk_delay_$slice
}

proc remove_delay {slice} {
  global block
  set inst   [first_delay $slice]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} { continue }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ---------------------------------------------------------------- balance
set insertion [view_insertion]
set rules     $platform_dir/rcx_patterns.rules
set step      36.0
for {set round 0} {$round < 8} {incr round} {
  set lags    [quadrant_lags]
  set changed 0
  dict for {slice lag} $lags {
    puts [format "balance: round %d %s lag %.1f ps, slice insertion %.1f ps" $round $slice $lag $insertion]
    if {$lag < $insertion - $step / 2} {
      add_delay $slice
      incr changed
    } elseif {$lag > $insertion + $step / 2 && [first_delay $slice] ne ""} {
      remove_delay $slice
      incr changed
    }
  }
  if {$changed == 0} { break }
  detailed_placement
  reroute_all
  extract_parasitics -for_timing -ext_model_file $rules
}
if {$changed} { error "balance: chains still off after $round rounds" }

# ------------------------------------------------------------ late gates
# The top's own registers must spread 50 ps at most, which leaves each
# register 20 ps either side of their mean with a margin. The gated
# branches come late by the gate and the tree behind it, which the lift
# in the tree stage matches only by whole buffers. A gate whose registers
# come late by more than the margin on average is lifted one buffer up
# its tree, a round at a time, and the top is routed again.
set spread_margin 18.0

for {set round 0} {$round < 3} {incr round} {
  set times [register_arrivals]
  set mean  [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set lifted 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set branch [lmap name [branch_registers [[$inst findITerm GCLK] getNet]] { dict get $times $name }]
    if {![llength $branch]} { continue }
    set late [expr {[tcl::mathop::+ {*}$branch] / [llength $branch] - $mean}]
    if {$late > $spread_margin && [llength [lift_clock_pin [$inst findITerm CLK]]]} {
      puts [format "balance: gate %s lifted, its %d registers %.1f ps late of %.1f ps" \
        [$inst getName] [llength $branch] $late $mean]
      incr lifted
    }
  }
  puts [format "balance: gates round %d, mean %.1f ps, %d gates lifted" $round $mean $lifted]
  if {$lifted == 0} { break }
  reroute_all
  extract_parasitics -for_timing -ext_model_file $rules
}

# ------------------------------------------------------------ early leaves
# A leaf whose registers come early of the mean by more than the margin
# gets a delay buffer in front of them, a round at a time, and the top is
# routed again. The same margin holds every port register well within
# sign-off's 5% of the period from the mean.
# The buffer drives the whole leaf, so it is a strong one: a BUFx4 there
# left 93 register clock pins over sign-off's 60 ps slew at TT.
set leaf_margin $spread_margin
set leaf_buffer BUFx12f_ASAP7_75t_L

proc leaf_arrivals {} {
  global block
  set sum 0.0
  set count 0
  set leaves {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] SS] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    set sum [expr {$sum + $time}]
    incr count
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $time
  }
  return [list [expr {$sum / $count}] $leaves]
}

for {set round 0} {$round < 5} {incr round} {
  lassign [leaf_arrivals] mean leaves
  set early {}
  dict for {name times} $leaves {
    set first [lindex [lsort -real $times] 0]
    if {$first < $mean - $leaf_margin} { lappend early $name }
  }
  puts [format "balance: leaves round %d, mean %.1f ps, %d leaves early by over %.1f ps" $round $mean [llength $early] $leaf_margin]
  if {[llength $early] == 0} { break }
  foreach name $early { delay_leaf $name $leaf_buffer }
  detailed_placement
  reroute_all
  extract_parasitics -for_timing -ext_model_file $rules
}

# ------------------------------------------------------ constraints again
# The port budgets count from the registers' mean arrival, which the
# constraints take when they are read. The chains have moved it, and the
# wires are extracted now, so the constraints are read again before the
# repair; budgets read from an earlier clock had the repair string up to
# 300 ps of hold cells on the scan inputs.
read_sdc $::env(SDC)
# No mode times scan_en's setup (case analysis holds it at 0 in functional
# mode and at 1 in shift), so the repair leaves it out, as flow/common/eco.tcl
# says.
set_false_path -setup -from [get_ports scan_en]
