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
