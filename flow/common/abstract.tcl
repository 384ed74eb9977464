# ============================================================================
# abstract.tcl : LEF and timing view of a level
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Each corner is written in a session of its own, so that no view takes
# another corner's clock-to-output.
set corner $::env(CORNER)
set source $::env(SOURCE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
foreach lib [concat [corner_libs $corner] $sram_libs $block_libs($corner)] { read_liberty $lib }
read_db $build_dir/$source.odb
read_sdc $build_dir/$source.views.sdc
source $platform_dir/setRC.tcl

# The routed slice is timed on its extracted wires and its built tree
if {$source eq "final"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
