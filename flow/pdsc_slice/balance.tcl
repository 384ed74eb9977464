# ============================================================================
# balance.tcl : late clock branches of the slice on routed wires
# ============================================================================

# The tree is built on estimated wires, and on the routed slice some of
# its branches come out well behind the rest: the slice's registers spread
# 25 ps at the tree stage and 46 ps once routed, and the latest reached
# 305 ps from the clk pin against the 300 ps budget. A clock gate, or else
# a leaf buffer, whose registers come late of the mean by more than the
# margin is lifted one buffer up the tree, and the nets that it left and
# joined are routed again.

source $flow_dir/common/macro_clocks.tcl
source $flow_dir/common/clock_trim.tcl

set late_margin 15.0
set block       [ord::get_db_block]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $signal_layers

proc reroute_nets {nets} {
  global signal_layers
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer [lindex [split $signal_layers -] 1]
}

for {set round 0} {$round < 3} {incr round} {
  set times [register_arrivals]
  set mean  [mean_of [dict values $times]]
  global_route -start_incremental
  set touched {}

  # Gated branches first, then leaves of branches that stayed
  set lifted_gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set branch [lmap name [branch_registers [[$inst findITerm GCLK] getNet]] { dict get $times $name }]
    if {![llength $branch]} { continue }
    set late [expr {[mean_of $branch] - $mean}]
    if {$late <= $late_margin} { continue }
    set nets [lift_clock_pin [$inst findITerm CLK]]
    if {[llength $nets]} {
      lappend touched {*}$nets
      incr lifted_gates
      puts [format "balance: gate %s lifted, %d registers %.1f ps late" [$inst getName] [llength $branch] $late]
    }
  }

  set lifted_leaves 0
  if {$lifted_gates == 0} {
    set leaves [dict create]
    dict for {name time} $times {
      dict lappend leaves [[[$block findInst $name] findITerm CLK] getNet] $time
    }
    dict for {net arrivals} $leaves {
      set late [expr {[mean_of $arrivals] - $mean}]
      if {$late <= $late_margin} { continue }
      set driver [leaf_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { continue }
      set nets [lift_clock_pin [$driver findITerm A]]
      if {[llength $nets]} {
        lappend touched {*}$nets
        incr lifted_leaves
        puts [format "balance: leaf %s lifted, %d registers %.1f ps late" [$net getName] [llength $arrivals] $late]
      }
    }
  }

  puts [format "balance: round %d, mean %.1f ps, spread %.1f ps, %d gates and %d leaves lifted" $round $mean \
    [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}] \
    $lifted_gates $lifted_leaves]
  if {[llength $touched] == 0} {
    global_route -end_incremental
    break
  }
  reroute_nets [lsort -unique $touched]
  extract_parasitics -for_timing -ext_model_file $rules
}
