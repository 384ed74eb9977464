# ============================================================================
# final.tcl : fill, final database and routed timing
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/query.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/corners.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/5_eco.odb

# ------------------------------------------------------------------- fill
# Each Vt's cells take fill of their own implant, so both flavours are given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Spares as built, before anything is written
source $flow_dir/common/spares.tcl
report_spares final

# The final database is written before extraction, which adds nothing to
# it that sign-off wants.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# ------------------------------------------------------ constraints again
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $build_dir/final.sdc

# Copy of the constraints without the port drivers, for the timing views
set source [open $build_dir/final.sdc]
set target [open $build_dir/final.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} { puts $target $line }
}
close $source
close $target

# ----------------------------------------------------------------- reports
read_sdc $::env(FUNC_SDC)
# The timer takes the extracted wires only from a SPEF, so the one that
# is handed off is read back for the reports.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_clock_tree 6_final
report_stage 6_final
report_corners 6_final
unset_case_analysis [get_ports scan_en]
read_sdc $::env(SDC)
report_corners 6_final flow

# ------------------------------------------------------------- router DRC
# The repair stage routes again after the detailed route, so the finished
# wires are checked anew.
drt::check_drc -output_file $build_dir/6_final.drc.rpt
set stream [open $build_dir/6_final.drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $stream]]
close $stream
set stream [open $build_dir/6_final.rpt a]
puts $stream "router_drc   $drc_count"
close $stream
