# ============================================================================
# extract_views.tcl : netlist and parasitics of one saved database
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
foreach lib [concat [corner_libs SS] $sram_libs $block_libs(SS)] { read_liberty $lib }
read_db $::env(DB)

set netlist $::env(VIEWS)/$::env(NAME).v
set spef    $::env(VIEWS)/$::env(NAME).spef
write_verilog $netlist

# A database without detailed routes gets wires estimated from placement,
# which stands in for development runs only.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $spef
}
puts "extract_views $::env(NAME) [expr {$routed ? "extracted" : "estimated"}] $netlist $spef"
