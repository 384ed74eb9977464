# ============================================================================
# handoff_timing.tcl : stand-alone SDC and clock tap arrivals
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl

set mode       $::env(MODE)
set step       $::env(STEP)
set out_dir    $::env(OUT_DIR)
set reference  $out_dir/$design.$mode.reference.sdc
set figures_at SS

# The project's constraints pick their reference register with the SS and
# FF corners loaded, as the final stage and sign-off time them, so the
# other steps start from the register named in the file that this one writes.
set corners [expr {$step in {resolve taps} ? {SS TT FF} : {SS FF}}]

proc handoff_error {message} {
  puts "handoff_timing FAIL $message"
  exit 1
}

foreach path [list $build_dir/final.odb $build_dir/final.spef] {
  if {![file readable $path]} { handoff_error "missing input $path" }
}

# ---------------------------------------------------------------- design
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libs $corner] $sram_libs $block_libs($corner)] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/final.odb

# ASAP7 has one set of extraction rules, read once for each corner.
foreach corner $corners {
  if {[catch {read_spef -corner $corner $build_dir/final.spef} message]} {
    handoff_error "parasitics: $message"
  }
}

# ---------------------------------------------------------------- figures
# Worst setup and hold at one corner over all paths, from the inputs, to
# the outputs and between registers, in ps
proc worst_of {delay args} {
  global figures_at
  set ends [find_timing_paths -path_delay $delay -scenes $figures_at -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} { return "none" }
  set worst 1e30
  foreach end $ends { set worst [expr {min($worst, [get_property $end slack])}] }
  return [format "%.3f" $worst]
}

proc write_figures {path} {
  global design mode figures_at
  set stream [open $path w]
  foreach {check delay} {setup max hold min} {
    puts $stream "$design $mode $figures_at $check all     [worst_of $delay]"
    puts $stream "$design $mode $figures_at $check inputs  [worst_of $delay -from [all_inputs -no_clocks]]"
    puts $stream "$design $mode $figures_at $check outputs [worst_of $delay -to [all_outputs]]"
    puts $stream "$design $mode $figures_at $check inner   [worst_of $delay -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
  }
  close $stream
  puts [read [open $path]]
}

# ------------------------------------------------------- clock arrivals
# Clock arrival at a pin, early and late, at each corner
proc reference_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    handoff_error "no arrival of clk at $pin at $corner"
  }
  return [list $early $late]
}

# ------------------------------------------------------ project constraints
# The tree is built, so the port budgets take their reference register
# from the constraints' helper.
if {$step in {reference taps}} {
  set ::clock_tree_built 1
  read_sdc constraints/$design.$mode.sdc
  set_propagated_clock [all_clocks]
}
if {$step eq "reference"} {
  write_figures $::env(FIGURES)
  write_sdc -no_timestamp $reference
  exit 0
}

# ------------------------------------------------------------ tap arrivals
# Clock arrival at each partition clock pin on the top's extracted wires,
# early, late and midway, at each corner
if {$step eq "taps"} {
  if {![info exists slices]} { handoff_error "$design has no partitions" }
  set stream [open $::env(FIGURES) w]
  puts $stream [format "%-6s %-9s %9s %9s %9s" corner tap early_ps late_ps mid_ps]
  foreach corner $corners {
    set mids {}
    foreach slice $slices {
      lassign [reference_arrival $slice/clk $corner] early late
      set mid [expr {($early + $late) / 2.0}]
      lappend mids $mid
      puts $stream [format "%-6s %-9s %9.1f %9.1f %9.1f" $corner $slice $early $late $mid]
    }
    set mids [lsort -real $mids]
    puts $stream [format "%-6s %-9s %9s %9s %9.1f" $corner spread "" "" [expr {[lindex $mids end] - [lindex $mids 0]}]]
  }
  close $stream
  puts [read [open $::env(FIGURES)]]
  exit 0
}

# ----------------------------------------------------------- written file
if {$step eq "check"} {
  read_sdc $out_dir/$design.$mode.$figures_at.sdc
  write_figures $::env(FIGURES)
  exit 0
}
if {$step ne "resolve"} { handoff_error "unknown step $step" }
if {![file readable $reference]} { handoff_error "missing input $reference" }
read_sdc $reference

# ------------------------------------------------------ reference registers
set stream [open $reference]
set lines  [split [read $stream] "\n"]
close $stream

set references [dict create]
foreach line $lines {
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    foreach corner $corners { dict set references $pin $corner [reference_arrival $pin $corner] }
  }
}
if {![dict size $references]} { handoff_error "$design $mode: no port delay refers to a register" }

# -------------------------------------------------------------- write files
# An input delay moves by the arrival that the timer takes for its check
# (late for setup, early for hold), and an output delay by the arrival at
# the capturing edge (early for setup, late for hold), so that each port
# keeps its budget from the reference register.
foreach corner $corners {
  set path $out_dir/$design.$mode.$corner.sdc
  set target [open $path w]
  puts $target "# $design, $mode mode, $corner corner"
  puts $target "# Written by scripts/handoff_timing.tcl from constraints/$design.$mode.sdc and the routed database."
  dict for {pin arrivals} $references {
    lassign [dict get $arrivals $corner] early late
    puts $target "# Port delays count from the clock edge at the clk port and include the arrival at the"
    puts $target [format "# reference register %s, %.3f ps early and %.3f ps late." $pin $early $late]
  }
  set changed 0
  foreach line $lines {
    if {[string match "#*" $line]} { continue }
    if {[regexp {^set_driving_cell } $line]} {
      regsub {(-library \S+?)_SS_} $line "\\1_${corner}_" line
    }
    if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command value middle pin rest]} {
      lassign [dict get $references $pin $corner] early late
      set late_check [expr {[string first "-max" $middle] >= 0}]
      if {!$late_check && [string first "-min" $middle] < 0} { handoff_error "neither -min nor -max in: $line" }
      if {$command eq "set_input_delay"} {
        set shift [expr {$late_check ? $late : $early}]
        set value [expr {$value + $shift}]
      } else {
        set shift [expr {$late_check ? $early : $late}]
        set value [expr {$value - $shift}]
      }
      set line [format "%s %.4f %s%s" $command $value $middle $rest]
      incr changed
    }
    if {[regexp {^\s*source\s} $line] || [string first "reference_pin" $line] >= 0} {
      handoff_error "$path would keep: $line"
    }
    puts $target $line
  }
  close $target
  puts "handoff_timing $design $mode $corner $changed port delays resolved in $path"
}
file delete $reference
