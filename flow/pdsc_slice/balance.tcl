# ============================================================================
# balance.tcl : late clock branches of the slice on routed wires
# ============================================================================

# The tree is built on estimated wires, and on the routed slice some of
# its branches come out well away from the rest: in one build the slice's
# registers spread 34 ps at the tree stage and 60 ps once routed, the
# latest 325 ps from the clk pin against the 300 ps budget. A clock gate,
# and a leaf buffer outside the lifted gates, whose registers come late of
# the mean by more than the margin is lifted one buffer up the tree. A
# leaf whose first register comes early by more than the margin gets a
# delay buffer. The slice is then routed again, a round at a time.

source $flow_dir/common/macro_clocks.tcl
source $flow_dir/common/clock_trim.tcl

set late_margin  15.0
set early_margin 18.0
set leaf_buffer  BUFx12f_ASAP7_75t_L
set block       [ord::get_db_block]
set ::clock_tree_built 1

for {set round 0} {$round < 3} {incr round} {
  set times [register_arrivals]
  set mean  [mean_of [dict values $times]]
  set lifted_gates  0
  set lifted_leaves 0
  set moved [dict create]

  # Gated branches
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set names [branch_registers [[$inst findITerm GCLK] getNet]]
    if {![llength $names]} { continue }
    set late [expr {[mean_of [lmap name $names { dict get $times $name }]] - $mean}]
    if {$late <= $late_margin || ![llength [lift_clock_pin [$inst findITerm CLK]]]} { continue }
    foreach name $names { dict set moved $name 1 }
    incr lifted_gates
    puts [format "balance: gate %s lifted, %d registers %.1f ps late" [$inst getName] [llength $names] $late]
  }

  # Leaves outside the lifted branches
  set leaves [dict create]
  dict for {name time} $times {
    if {[dict exists $moved $name]} { continue }
    dict lappend leaves [[[$block findInst $name] findITerm CLK] getNet] $time
  }
  dict for {net arrivals} $leaves {
    set late [expr {[mean_of $arrivals] - $mean}]
    if {$late <= $late_margin} { continue }
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { continue }
    if {![llength [lift_clock_pin [$driver findITerm A]]]} { continue }
    incr lifted_leaves
    puts [format "balance: leaf %s lifted, %d registers %.1f ps late" [$net getName] [llength $arrivals] $late]
  }

  # Early leaves
  set delayed 0
  dict for {net arrivals} $leaves {
    if {[tcl::mathfunc::min {*}$arrivals] >= $mean - $early_margin} { continue }
    delay_leaf [$net getName] $leaf_buffer
    incr delayed
  }

  puts [format "balance: round %d, mean %.1f ps, spread %.1f ps, %d gates and %d leaves lifted, %d leaves delayed" \
    $round $mean [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}] \
    $lifted_gates $lifted_leaves $delayed]
  if {$lifted_gates + $lifted_leaves + $delayed == 0} { break }
  detailed_placement
  reroute_all
  extract_parasitics -for_timing -ext_model_file $rules
}

# ------------------------------------------------------------ late tail
# The rounds aim at the mean, and the latest register, which the 300 ps
# insertion budget bounds, can stay behind in a leaf of a large gated
# branch: in release 1.0 three leaves of one gate stood 3 to 7 ps behind
# all others. A leaf whose last register is later than the cap gets the
# largest clock buffer, about 6 ps faster than BUFx10 at a full leaf's
# 30 fF, for 1.2 fF more on the net above it. The cap is on this flow's
# figure, which reads about 10 ps above the flat clock report's.
set insertion_cap 303.0
set fast_buffer   BUFx16f_ASAP7_75t_SL
for {set round 0} {$round < 2} {incr round} {
  set leaves [dict create]
  dict for {name time} [register_arrivals] {
    dict lappend leaves [[[$block findInst $name] findITerm CLK] getNet] $time
  }
  set sized 0
  dict for {net arrivals} $leaves {
    if {[tcl::mathfunc::max {*}$arrivals] <= $insertion_cap} { continue }
    set driver [leaf_driver $net]
    if {$driver eq ""} { continue }
    set late [tcl::mathfunc::max {*}$arrivals]
    if {[[$driver getMaster] getName] in {BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}} {
      $driver swapMaster [[ord::get_db] findMaster $fast_buffer]
      incr sized
      puts [format "balance: leaf %s sized up, latest register %.1f ps" [$net getName] $late]
      continue
    }
    # A leaf that has the fast buffer already and hangs on a clock gate
    # gets it one level up, on the gate's clock input: in release 1.2 the
    # two leaves of u_bp_search.g_sad[7] stood 2 ps past the cap behind a
    # BUFx10 that fed the gate and three other branches.
    if {[[$driver getMaster] getName] ne $fast_buffer} { continue }
    set gate [leaf_driver [[$driver findITerm A] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} { continue }
    set feed [leaf_driver [[$gate findITerm CLK] getNet]]
    if {$feed eq "" || [[$feed getMaster] getName] ni {BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}} { continue }
    $feed swapMaster [[ord::get_db] findMaster $fast_buffer]
    incr sized
    puts [format "balance: gate %s fed by a sized-up %s, latest register %.1f ps" \
      [$gate getName] [$feed getName] $late]
  }
  puts [format "balance: tail round %d, %d leaves sized up" $round $sized]
  if {$sized == 0} { break }
  detailed_placement
  reroute_all
  extract_parasitics -for_timing -ext_model_file $rules
}
