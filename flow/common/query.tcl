# ============================================================================
# query.tcl : finding units, macros and registers in the netlist
# ============================================================================

# Hierarchical name with one separator, whichever the flat netlist carries
proc plain_name {inst} {
  return [string map {"\\/" "/" "." "/"} [$inst getName]]
}

proc unit_insts {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$unit/" [plain_name $inst]] == 0} { lappend found $inst }
  }
  return $found
}

# The one macro at or below an instance path, such as u_lbuf/u_ram0
proc find_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [plain_name $inst]
    if {$name eq $path || [string first "$path/" $name] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] macros at $path" }
  return [lindex $found 0]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Cell and macro area of the netlist as read
proc netlist_area {} {
  set cells  0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  return [list $cells $macros]
}

# Centre of the placed cells of a unit
proc unit_centre {unit} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [unit_insts $unit] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { error "unit $unit has no placed cells" }
  return [list [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
}
