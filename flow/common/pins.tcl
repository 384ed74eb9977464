# ============================================================================
# pins.tcl : pin order read from the design and pins spread on an edge
# ============================================================================

# Signal ports as {name bus bit}
proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> bus - bit
    if {$bit eq ""} { set bit 0 }
    lappend ports [list $name $bus $bit]
  }
  return $ports
}

# Port names of the groups in order, each bus from bit 0 up
proc ordered_ports {ports groups} {
  set ordered {}
  foreach group $groups {
    set members [lsort -integer -index 2 [lsearch -all -inline -exact -index 1 $ports $group]]
    if {[llength $members] == 0} { error "pins: no port $group" }
    foreach member $members { lappend ordered [lindex $member 0] }
  }
  return $ordered
}

# Pins at even steps from one point of an edge to another, on the tracks
# of their layer, with 0.24 um of metal reaching in from the die edge
proc spread_pins {names from to edge layer pitch offset} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set step   [expr {($to - $from) / max(1, [llength $names] - 1)}]
  set index  0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      east  { place_pin -pin_name $name -layer $layer -pin_size {0.240 0.024} \
                -location [list [expr {[um [$die xMax]] - 0.120}] $along] }
      south { place_pin -pin_name $name -layer $layer -pin_size {0.024 0.240} \
                -location [list $along 0.120] }
      default { error "pins: no rule for the $edge edge" }
    }
    incr index
  }
}

# Every port has a place in the order
proc check_pin_order {ports placed} {
  if {[llength $placed] != [llength $ports]} {
    error "pins: [llength $placed] of [llength $ports] ports have a place in the pin order"
  }
}
