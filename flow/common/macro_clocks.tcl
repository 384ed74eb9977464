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
    $iterm connect $best
    puts [format "clock: %s/%s on %s, %.1f um from its register" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [um $near]]
  }
}
