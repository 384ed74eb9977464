# ============================================================================
# clock_trim.tcl : register arrivals and branch lifts on a built tree
# ============================================================================

# Clock arrival of each register at SS, by instance name
proc register_arrivals {} {
  set block [ord::get_db_block]
  set times [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks clk] SS] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} { continue }
    dict set times [$inst getName] $time
  }
  return $times
}

# Registers behind a net, through the clock buffers
proc branch_registers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend names {*}[branch_registers [[$inst findITerm Y] getNet]]
    } elseif {[string match SDFH* $master]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A clock input moved one buffer up its tree, so that it skips that
# buffer's delay. Returns the two nets that it left and joined, or nothing
# where the driver is no buffer or the net above may not change.
proc lift_clock_pin {pin} {
  set below  [$pin getNet]
  set driver [leaf_driver $below]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return {} }
  set above [[$driver findITerm A] getNet]
  if {[$above isDoNotTouch]} { return {} }
  $pin disconnect
  $pin connect $above
  return [list $below $above]
}

# Each level routes in a minute or two, so after each round of changes
# every signal wire is routed afresh. An incremental route round the new
# buffers at the top's crowded taps left opens.
proc reroute_all {} {
  global block flow_dir level signal_layers
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set_routing_layers -signal $signal_layers -clock [expr {[info exists clock_layers] ? $clock_layers : $signal_layers}]
  if {[file exists $flow_dir/$level/routing.tcl]} { source $flow_dir/$level/routing.tcl }
  global_route -allow_congestion
  detailed_route -bottom_routing_layer M2 -top_routing_layer [lindex [split $signal_layers -] 1]
}

# A delay buffer between a leaf net and all its loads
proc delay_leaf {name master} {
  set block [ord::get_db_block]
  set net   [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  }
  set driver [leaf_driver $net]
  set box [$driver getBBox]
  insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [um [$box xMin]] [um [$box yMin]]] \
    -buffer_name clk_leaf_delay -net_name clk_leaf_delay
}
