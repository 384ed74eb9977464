# ============================================================================
# pnr_trial.tcl : trial edits of a routed level in laypnr
# ============================================================================

# The layout scripts make small edits of a routed level through these
# procedures, which hold the place-and-route tool's own commands: a trial
# places the cells that the edits changed and routes their nets alone, and
# is then kept, or taken back with its wiring.

# Opens a trial, ahead of the edits
proc trial_open {} {
  begin_trial
  follow_edits
}

# Places the changed cells, routes the changed nets alone and extracts;
# returns the router's violations
proc trial_route {route_args extract_args} {
  set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
  return [dict get $result violations]
}

# Keeps the trial's edits, or takes them back with their wiring
proc trial_close {keep} {
  end_trial [expr {$keep ? "-keep" : "-undo"}]
}
