# ============================================================================
# floorplan_bad.tcl : placed slice broken for the floorplan check
# ============================================================================

# expect: keepouts
# expect: macro_orientation
# expect: pin_sides
# expect: scan_chains
# expect: routing_layers

set block [ord::get_db_block]

# u_ram1 turned so that its pins face the back of u_ram2
set ram [find_macro u_lbuf/u_ram1]
$ram setPlacementStatus PLACED
$ram setOrient MY

# A cell moved into the halo of u_ram3
set ram3 [[find_macro u_lbuf/u_ram3] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$ram3 xMax] + 100}] [expr {[$ram3 yMin] + 270}]
    break
  }
}

# px_valid moved to the north edge
set pin [lindex [[$block findBTerm px_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 50000 [expr {[[$block getDieArea] yMax] - 24}] 50024 [[$block getDieArea] yMax]

# One link of chain 3 cut, behind its scan_en gate, since the port
# buffer in front of the gate is dont_touch
set net [[[$block findInst scan_gate_in_3] findITerm Y] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    break
  }
}

# Signals allowed on M6
set signal_layers M2-M6
