# ============================================================================
# flat_design.tcl : both levels linked flat on their parasitics
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl

set corners       $::env(CORNERS)
set top_netlist   $::env(TOP_NETLIST)
set top_spef      $::env(TOP_SPEF)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spefs   $::env(SLICE_SPEFS)

# Every figure of these reports rests on the files below, so a missing one
# stops the run before anything is timed.
proc flat_error {message} {
  puts "flat FAIL $message"
  exit 1
}

# Level that holds a pin or port by its full name, top for every port
proc owner {name} {
  global slices
  set first [lindex [split $name /] 0]
  return [expr {$first in $slices ? $first : "top"}]
}

if {[llength $slice_spefs] != [llength $slices]} {
  flat_error "[llength $slice_spefs] slice parasitics files for [llength $slices] slice copies"
}
foreach path [concat $top_netlist $slice_netlist $top_spef $slice_spefs] {
  if {![file readable $path]} { flat_error "missing input $path" }
}

# ---------------------------------------------------------------- libraries
# The slice's own views stay out, so each copy links to its netlist.
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $sram_libs] { read_liberty -corner $corner $lib }
}

# ----------------------------------------------------------------- netlists
# The hierarchy is kept, because read_spef -path needs the slice ports to
# join the top's half of each boundary net to the slice's half.
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design -hier pdsc_top} message]} { flat_error "link of pdsc_top: $message" }
set block [ord::get_db_block]

# Each copy must hold the whole slice netlist
set slice_cells [dict create]
foreach inst [$block getInsts] {
  set level_name [owner [$inst getName]]
  if {$level_name ne "top"} { dict incr slice_cells $level_name }
}
set stream [open $slice_netlist]
set expected [regexp -all -line {^\s+[A-Za-z]\w*\s+\S+\s+\(} [read $stream]]
close $stream
foreach slice $slices {
  set count [expr {[dict exists $slice_cells $slice] ? [dict get $slice_cells $slice] : 0}]
  puts [format "flat linked %-9s %7d cells of %d" $slice $count $expected]
  if {$count == 0 || $count != $expected} { flat_error "$slice links $count cells, the slice netlist has $expected" }
}

# --------------------------------------------------------------- parasitics
# ASAP7 has one set of extraction rules, read once for each corner.
foreach corner $corners {
  if {[catch {read_spef -corner $corner $top_spef} message]} { flat_error "top parasitics: $message" }
  foreach slice $slices path $slice_spefs {
    if {[catch {read_spef -corner $corner -path $slice $path} message]} { flat_error "$slice parasitics: $message" }
  }
}

# Drivers of nets without a load (spare sum and carry outputs, for one)
# have no parasitics and no timing, so only loaded ones count as misses.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  flat_error "no count in report_parasitic_annotation"
}
set loaded [dict create]
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] < 2} { continue }
  dict lappend loaded [owner $name] $name
}
puts [format "flat parasitics %d unannotated drivers, %d of them loaded" $unannotated \
  [llength [concat {*}[dict values $loaded]]]]
dict for {level_name names} $loaded {
  flat_error "$level_name has [llength $names] loaded drivers without parasitics, first [lindex $names 0]"
}

# ------------------------------------------------------------- constraints
# The tree is built in both netlists, so the budgets count from the flat
# mean arrival and every clock is propagated.
# The slices' history macros have a typical view only, like the SRAMs
# that the top's constraints name, and the top's constraints cannot name
# them because the top reads the slice as a view. They take the slice's
# 10% here.
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/pdsc_top.$mode.sdc
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_propagated_clock [all_clocks]
}

