# ============================================================================
# macro_clocks.tcl : SRAM clock pins held off and hung on trees
# ============================================================================

# The tree builder gives SRAMs a tree of their own, which clocks them well
# ahead of the registers, so their clock pins wait off the clock until the
# register trees stand.
proc hold_macro_clocks {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "pdsc_slice"} { continue }
    foreach iterm [$inst getITerms] {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [$iterm getNet] eq "NULL" || ![sta::is_clock $pin]} { continue }
      lappend held $iterm
      $iterm disconnect
    }
  }
  puts "clock: [llength $held] macro clock pins held off the tree"
  return $held
}

# A net that reaches a clock port through buffers alone
proc ungated_net {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}

# Each held pin joins the leaf net of the nearest register whose clock
# runs through buffers alone, never through a clock gate.
proc hang_macro_clocks {held} {
  set block [ord::get_db_block]
  set ungated {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { continue }
    if {![dict exists $ungated $net]} { dict set ungated $net [ungated_net $net] }
    if {[dict get $ungated $net]} { lappend registers($net) $inst }
  }

  foreach iterm $held {
    set box  [$iterm getBBox]
    set best ""
    set near 1e12
    foreach {net members} [array get registers] {
      foreach register $members {
        set place [$register getLocation]
        set gap [expr {abs([lindex $place 0] - [$box xMin]) + abs([lindex $place 1] - [$box yMin])}]
        if {$gap < $near} {
          set near $gap
          set best $net
        }
      }
    }
    if {$best eq ""} { error "clock: no ungated leaf for [[$iterm getInst] getName]" }
    # A macro's clock pin and its wire would load the leaf enough to make
    # the leaf's registers 40 ps late, so the pin gets a buffer of its own.
    # It hangs a few buffers above the leaf, since the SRAMs ask 50 ps of
    # hold at every corner: an early macro clock meets that without hold
    # cells on the write data, whose paths have most of a cycle to spare.
    set feed $best
    for {set level 0} {$level < $::clock_macro_lift} {incr level} {
      set driver [leaf_driver $feed]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { break }
      set above [[$driver findITerm A] getNet]
      if {[$above isDoNotTouch]} { break }
      set feed $above
    }
    $iterm connect $feed
    puts [format "clock: %s/%s on %s, %d levels above %s, %.1f um from its register" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] $level [$best getName] [um $near]]

    set name [[$iterm getInst] getName]
    set tag  [string map {/ _ . _} $name]
    lassign [iterm_point $iterm] x y
    insert_buffer -buffer_cell $::clock_macro_buffer \
      -load_pins [get_pins $name/[[$iterm getMTerm] getName]] \
      -location [list $x $y] -buffer_name clk_macro_$tag -net_name clk_macro_$tag
  }
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# A point 2 um outside the macro's edge beside the pin
proc iterm_point {iterm} {
  set box   [$iterm getBBox]
  set outer [[$iterm getInst] getBBox]
  set y     [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] - [$outer xMin] < [$outer xMax] - [$box xMax]} {
    return [list [expr {[um [$outer xMin]] - 2.0}] $y]
  }
  return [list [expr {[um [$outer xMax]] + 2.0}] $y]
}
