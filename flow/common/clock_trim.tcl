# ============================================================================
# clock_trim.tcl : register arrivals and branch lifts on a built tree
# ============================================================================

source [file dirname $flow_dir]/tools/pnr_trial.tcl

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

# ------------------------------------------------------ tail on the routes
# The routed repair's rounds route the nets that they change, and the
# router moves neighbouring wires with them, clock wires too: in release
# 1.2 a leaf that the balance rounds had left under the cap came 1.3 ps
# past it once repaired. A leaf whose last register is later than the cap
# once the repair is done gets the fast buffer on the routed level, where
# only the buffer, the cells that it moves and their nets are placed and
# routed again, so that no other clock wire moves (a trial of
# tools/pnr_trial.tcl). The
# change is a trial, taken back unless the latest register comes earlier
# and setup and hold at each corner stay at least at the smaller of their
# value before and their margin. Returns the count of leaves kept sized.
proc size_routed_tail {cap fast slow_masters setup_margin hold_margin route_args extract_args} {
  set block [ord::get_db_block]
  extract_parasitics -for_timing {*}$extract_args
  set leaves [dict create]
  dict for {name time} [register_arrivals] {
    dict lappend leaves [[[$block findInst $name] findITerm CLK] getNet] $time
  }
  set drivers {}
  set latest 0.0
  dict for {net arrivals} $leaves {
    set late [tcl::mathfunc::max {*}$arrivals]
    set latest [expr {max($latest, $late)}]
    if {$late <= $cap} { continue }
    set driver [leaf_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni $slow_masters} {
      puts [format "tail: leaf %s at %.1f ps past the cap, driver not sized" [$net getName] $late]
      continue
    }
    lappend drivers $driver
    puts [format "tail: leaf %s at %.1f ps past the cap" [$net getName] $late]
  }
  if {![llength $drivers]} { return 0 }

  set scenes [lmap scene [sta::scenes] { $scene name }]
  set before [dict create]
  foreach scene $scenes {
    dict set before $scene [list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  trial_open
  foreach driver $drivers { $driver swapMaster [[ord::get_db] findMaster $fast] }
  set violations [trial_route $route_args $extract_args]
  extract_parasitics -for_timing {*}$extract_args
  set now [tcl::mathfunc::max {*}[dict values [register_arrivals]]]
  set keep [expr {$now < $latest && $violations == 0}]
  foreach scene $scenes {
    lassign [dict get $before $scene] setup hold
    set new_setup [sta::worst_slack -max -scene $scene]
    set new_hold  [sta::worst_slack -min -scene $scene]
    puts [format "tail: %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" $scene $setup $new_setup $hold $new_hold]
    if {$new_setup < min($setup, $setup_margin) || $new_hold < min($hold, $hold_margin)} { set keep 0 }
  }
  puts [format "tail: latest register %.1f to %.1f ps, %d leaves sized, router violations %d, %s" \
    $latest $now [llength $drivers] $violations [expr {$keep ? "kept" : "taken back"}]]
  trial_close $keep
  if {$keep} { return [llength $drivers] }
  extract_parasitics -for_timing {*}$extract_args
  return 0
}
