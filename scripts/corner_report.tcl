# ============================================================================
# corner_report.tcl : clock and hold figures at each corner
# ============================================================================

set scope      $::env(SCOPE)
set mode       $::env(MODE)
set script_dir [file dirname [file normalize [info script]]]

proc corner_error {message} {
  puts "corner FAIL $message"
  exit 1
}

if {$scope ni {slice top flat}} { corner_error "unknown design '$scope'" }
if {$mode ni {func shift}} { corner_error "unknown mode '$mode'" }
set ::env(LEVEL) [expr {$scope eq "slice" ? "pdsc_slice" : "pdsc_top"}]

# ---------------------------------------------------------------- design
if {$scope eq "flat"} {
  source $script_dir/flat_design.tcl
  read_mode $mode
} else {
  source [file dirname $script_dir]/flow/common/setup.tcl
  set corners $::env(CORNERS)
  if {$scope eq "slice"} {
    set netlist $::env(SLICE_NETLIST)
    set spef    [lindex $::env(SLICE_SPEFS) 0]
  } else {
    set netlist $::env(TOP_NETLIST)
    set spef    $::env(TOP_SPEF)
  }
  set views {}
  foreach corner $corners { lappend views {*}$block_libs($corner) }
  foreach path [concat $netlist $spef $block_lefs $views] {
    if {![file readable $path]} { corner_error "missing input $path" }
  }

  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $sram_libs $block_libs($corner)] { read_liberty -corner $corner $lib }
  }
  read_verilog $netlist
  if {[catch {link_design $::env(LEVEL)} message]} { corner_error "link of $::env(LEVEL): $message" }
  set block [ord::get_db_block]
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $spef} message]} { corner_error "parasitics of $::env(LEVEL): $message" }
  }

  # Unloaded drivers (spare adder outputs) carry no parasitics and are
  # left out, as in the flat reports.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    corner_error "no count in report_parasitic_annotation"
  }
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
    set net [get_nets -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] >= 2} {
      lappend loaded $name
    }
  }
  puts "corner parasitics $unannotated unannotated drivers, [llength $loaded] of them loaded"
  if {[llength $loaded]} { corner_error "[llength $loaded] loaded drivers without parasitics, first [lindex $loaded 0]" }

  set ::clock_tree_built 1
  read_sdc constraints/$::env(LEVEL).$mode.sdc
  set_propagated_clock [all_clocks]
}
if {![info exists slices]} { set slices {} }

# ---------------------------------------------------------------- levels
# Each leaf instance belongs to the slice copy that holds it, or to the
# top. In the top alone a slice copy is one instance of its timing view.
proc level_of {name} {
  global scope slices
  if {$scope eq "slice"} { return slice }
  set first [lindex [split $name /] 0]
  return [expr {$first in $slices ? $first : "top"}]
}

set members [dict create]
set macro_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict lappend members [level_of $name] $name
  if {[[$inst getMaster] isBlock]} { dict set macro_names $name [[$inst getMaster] getName] }
}
set levels [expr {$scope eq "slice" ? "slice" : [concat top $slices]}]
foreach level_name $levels {
  if {![dict exists $members $level_name]} { corner_error "$scope holds no instance of $level_name" }
  set cells($level_name) [get_cells [dict get $members $level_name]]
  puts [format "corner level %-9s %7d instances" $level_name [llength [dict get $members $level_name]]]
}

proc is_sram {instance} {
  global macro_names
  return [expr {[dict exists $macro_names $instance] && [string match fake* [dict get $macro_names $instance]]}]
}

# ---------------------------------------------------------------- H-tree
# The trunk is the top's H-tree from clk to the slice clock pins. A clock
# path leaves it at the load of its last H-tree cell.
set htree {}
if {$scope ne "slice"} {
  set htree {clk_root clk_centre clk_west clk_east}
  foreach slice $slices { lappend htree clk_tap_$slice clk_pin_$slice }
  foreach name $htree {
    if {[get_cells -quiet $name] eq ""} { corner_error "$scope has no H-tree cell $name" }
  }
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  return [expr {$slash < 0 ? "" : [string range $pin_name 0 [expr {$slash - 1}]]}]
}

# Index of the first pin past the trunk, or -1 for a clock path without one
proc trunk_end {pins} {
  global htree
  set last -1
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[instance_of [lindex $pins $i]] in $htree} { set last $i }
  }
  if {$last < 0} { return -1 }
  if {$last + 1 >= [llength $pins]} { corner_error "clock path ends inside the H-tree at [lindex $pins $last]" }
  return [expr {$last + 1}]
}

# Early and late rising clock arrival at a pin, in ps
proc arrival_range {pin_name corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    corner_error "no rising clock arrival at $pin_name in $corner: [string trim $text]"
  }
  return [list $early $late]
}

# ---------------------------------------------------------------- rows
set rows [open $::env(REPORT) w]
set details $::env(REPORT).paths
close [open $details w]

proc row {corner figure value count trunk ocv limit basis} {
  global rows scope mode
  if {$limit eq ""} {
    set verdict info
    set bound -
  } else {
    lassign $limit kind bound_value
    set met [expr {$kind eq "max" ? $value <= $bound_value : $value >= $bound_value}]
    set verdict [expr {$met ? "pass" : "miss"}]
    set bound "$kind $bound_value"
  }
  set shown_mode [expr {[string match hold_* $figure] ? $mode : "-"}]
  set line [format "%-5s %-3s %-5s %-19s %9.1f %7d %-15s %6s  %-7s  %-8s %s" \
    $scope $corner $shown_mode $figure $value $count $trunk $ocv $bound $basis $verdict]
  puts $rows $line
  puts "corner row $line"
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ---------------------------------------------------------------- clocks
# Clock figures are the same in both modes and come from the functional
# run. Arrivals are midway between early and late, as the port budgets
# take them.
set insertion_limit 640
set skew_limit      120
set spread_limit    10
set spread_corners  {SS FF}
set hold_corners    {SS FF}

if {$mode eq "func"} {
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![is_sram [$inst getName]]} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} { lappend macro_pins [get_full_name $pin] }
    }
  }
  if {![llength $macro_pins]} { corner_error "$scope has no SRAM clock pin" }

  # The arrival procedure keeps macro and slice-view clock pins among its
  # sinks in this timer, so every pin on a block is taken out here.
  set registers [dict create]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set kept {}
    dict for {pin time} $pins {
      if {![dict exists $macro_names [get_full_name [$pin instance]]]} { lappend kept [get_full_name $pin] $time }
    }
    dict set registers $corner $kept
  }

  # Taps are the slice clock pins: the pin of the view in the top alone,
  # and the cells that the pin drives inside each copy in the flat design.
  set tap_pins [dict create]
  foreach slice $slices {
    if {$scope eq "top"} {
      dict set tap_pins $slice $slice/clk
      continue
    }
    foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
      if {[get_property $pin direction] eq "input" && [level_of [get_full_name $pin]] eq $slice} {
        dict lappend tap_pins $slice [get_full_name $pin]
      }
    }
    if {![dict exists $tap_pins $slice]} { corner_error "no cell on the clock pin of $slice" }
  }

  foreach corner $corners {
    if {![dict exists $registers $corner] || ![llength [dict get $registers $corner]]} {
      corner_error "$scope $corner has no register arrival"
    }
    set flops [dict get $registers $corner]
    set flop_times [dict values $flops]
    foreach level_name [expr {$scope eq "top" ? "top" : $levels}] {
      set count 0
      foreach pin [dict keys $flops] { if {[level_of $pin] eq $level_name} { incr count } }
      if {!$count} { corner_error "$scope $corner has no register arrival in $level_name" }
    }

    # Taps
    set trunk -
    if {[llength $slices]} {
      set taps {}
      foreach slice $slices {
        set times [lmap pin [dict get $tap_pins $slice] { mean [arrival_range $pin $corner] }]
        lappend taps [mean $times]
      }
      set trunk [format %.1f [mean $taps]]
      set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
      row $corner tap_spread $spread [llength $taps] $trunk - \
        [expr {$corner in $spread_corners && $scope eq "flat" ? [list max $spread_limit] : ""}] measured
    }

    # Skew at flops
    set skew [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
    row $corner skew $skew [llength $flop_times] $trunk - \
      [expr {$scope eq "flat" ? [list max $skew_limit] : ""}] measured

    # Insertion, registers and SRAM clock pins
    set latest [tcl::mathfunc::max {*}$flop_times]
    set basis measured
    foreach pin $macro_pins {
      set time [mean [arrival_range $pin $corner]]
      if {$time > $latest} {
        set latest $time
        set basis estimate
      }
    }
    row $corner insertion $latest [expr {[llength $flop_times] + [llength $macro_pins]}] $trunk - \
      [expr {$scope eq "flat" ? [list max $insertion_limit] : ""}] $basis
  }
}

# ---------------------------------------------------------------- hold
# A class is set by the level that launches a path and the level that
# captures it, or by a port at either end. The -from and -to sets define
# the class, so the worst endpoint of a query is the worst of its class.
set classes {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set all_slice_cells {}
foreach slice $slices { lappend all_slice_cells {*}$cells($slice) }

switch $scope {
  slice {
    lappend classes inside_slice slice [list -from $cells(slice) -to $cells(slice)]
  }
  top {
    lappend classes inside_top top [list -from $cells(top) -to $cells(top)]
    lappend classes top_to_slice top [list -from $cells(top) -to $all_slice_cells]
    lappend classes slice_to_top top [list -from $all_slice_cells -to $cells(top)]
    lappend classes slice_to_slice top [list -from $all_slice_cells -to $all_slice_cells]
  }
  flat {
    foreach slice $slices {
      lappend classes inside_slice $slice [list -from $cells($slice) -to $cells($slice)]
    }
    lappend classes inside_top top [list -from $cells(top) -to $cells(top)]
    lappend classes top_to_slice top [list -from $cells(top) -to $all_slice_cells]
    lappend classes slice_to_top top [list -from $all_slice_cells -to $cells(top)]
    foreach slice $slices {
      set others {}
      foreach other $slices { if {$other ne $slice} { lappend others {*}$cells($other) } }
      lappend classes slice_to_slice $slice [list -from $cells($slice) -to $others]
    }
  }
}
lappend classes port_in ports [list -from $inputs]
lappend classes port_out ports [list -to $outputs]

# Paths into and out of the SRAMs, whatever their levels, rest on the kit's
# typical-only SRAM views
set sram_names {}
foreach name [dict keys $macro_names] {
  if {[is_sram $name]} { lappend sram_names $name }
}
set srams [get_cells $sram_names]
lappend classes sram srams [list -to $srams]
lappend classes sram srams [list -from $srams]

# No path runs from one slice into another, because the configuration
# chain and the rate-buffer returns pass spine registers. That class alone
# may be empty.
set may_be_empty {slice_to_slice}

proc section {title} {
  global details
  set stream [open $details a]
  puts $stream "\n==== $title"
  close $stream
}

# Every hold path of one query, the worst of each endpoint, as a list of
# path ends
proc hold_paths {corner query} {
  set most 1000000
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count $most -endpoint_path_count 1 {*}$query]
  if {[llength $ends] >= $most} { corner_error "hold paths at $corner reach the count of $most" }
  return $ends
}

# One path read out as {slack start end launch capture}, where launch and
# capture are the clock pins from clk. An output port has no capture clock
# path of its own.
proc path_record {end} {
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  set launch {}
  foreach pin [lreverse [$path pins]] {
    set name [get_full_name $pin]
    if {$name eq $start} { break }
    lappend launch $name
  }
  set capture {}
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture [lmap pin [lreverse [$target pins]] { get_full_name $pin }]
  }
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $launch $capture]
}

# Trunk arrival of the launch (early) and capture (late) clock paths of a
# hold path, and the OCV that the trunk adds to it beyond the credit for
# their common part
proc trunk_figures {launch capture corner} {
  set common -1
  foreach a $launch b $capture {
    if {$a ne $b} { break }
    incr common
  }

  set shown {}
  set ocv 0.0
  set ends {}
  foreach side {launch capture} pins [list $launch $capture] {
    set at [trunk_end $pins]
    lappend ends $at
    if {$at < 0} {
      lappend shown -
      continue
    }
    lassign [cached_arrival [lindex $pins $at] $corner] early late
    lappend shown [format %.1f [expr {$side eq "launch" ? $early : $late}]]
    set ocv [expr {$ocv + ($late - $early) / 2.0}]
  }
  if {$shown eq {- -}} { return {- -} }

  # Credit for the shared part of the trunk, all of it when both paths
  # leave the trunk at the same pin
  lassign $ends launch_at capture_at
  if {$launch_at >= 0 && $capture_at >= 0 && $common >= 0} {
    set shared [expr {$common >= $launch_at && $common >= $capture_at ? $launch_at : $common}]
    lassign [cached_arrival [lindex $launch $shared] $corner] early late
    set ocv [expr {$ocv - ($late - $early)}]
  }
  return [list [join $shown /] [format %.1f $ocv]]
}

set arrivals [dict create]
proc cached_arrival {pin_name corner} {
  global arrivals
  if {![dict exists $arrivals $corner $pin_name]} {
    dict set arrivals $corner $pin_name [arrival_range $pin_name $corner]
  }
  return [dict get $arrivals $corner $pin_name]
}

proc empty_row {corner figure} {
  global rows scope mode hold_corners
  set bound [expr {$corner in $hold_corners ? "min 0" : "-"}]
  set line [format "%-5s %-3s %-5s %-19s %9s %7d %-15s %6s  %-7s  %-8s %s" \
    $scope $corner $mode $figure none 0 - - $bound - none]
  puts $rows $line
  puts "corner row $line"
}

# A path end goes stale at the next query in this timer, so every path is
# read out before the next query runs. Between levels every path's trunk
# OCV is worked out, to find the path that carries the most.
set between {top_to_slice slice_to_top slice_to_slice}

foreach corner $corners {
  set found [dict create]
  set most_ocv {}
  set between_count 0
  set reached [dict create]
  foreach {class level_name query} $classes {
    set ends [hold_paths $corner $query]
    if {![llength $ends]} {
      if {$class ni $may_be_empty} { corner_error "$scope $mode $corner has no hold path in $class of $level_name" }
      dict lappend found $class {}
      continue
    }

    set worst {}
    set records {}
    foreach end $ends {
      set slack [get_property $end slack]
      if {$class in $between} {
        lappend records [path_record $end]
      }
      if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $end] }
    }
    set end [lindex $worst 1]
    set crpr [expr {abs(1e12 * [$end crpr])}]
    set record [path_record $end]
    set to [get_property $end endpoint]
    set from [expr {[instance_of [lindex $record 1]] eq "" ? [get_ports [lindex $record 1]] \
      : [get_cells -of_objects [get_property $end startpoint]]}]
    section "$scope $mode $corner hold $class of $level_name, worst path"
    report_checks -path_delay min -scenes $corner -from $from -to $to -format full_clock_expanded -digits 1 >> $details

    lassign $record slack start_pin end_pin launch capture
    set sram [expr {[is_sram [instance_of $start_pin]] || [is_sram [instance_of $end_pin]]}]
    lassign [trunk_figures $launch $capture $corner] trunk ocv
    dict lappend found $class [list $slack [llength $ends] $trunk $ocv $sram]
    puts [format "corner path %s %s %s %s %s: %.1f ps from %s to %s, trunk %s, trunk OCV %s, CRPR %.1f ps" \
      $scope $corner $mode $class $level_name $slack $start_pin $end_pin $trunk $ocv $crpr]

    foreach record $records {
      lassign $record slack start_pin end_pin launch capture
      dict set reached [level_of $start_pin] out 1
      dict set reached [level_of $end_pin] in 1
      lassign [trunk_figures $launch $capture $corner] trunk ocv
      incr between_count
      if {$ocv ne "-" && (![llength $most_ocv] || $ocv > [lindex $most_ocv 3])} {
        set sram [expr {[is_sram [instance_of $start_pin]] || [is_sram [instance_of $end_pin]]}]
        set most_ocv [list $slack $start_pin $end_pin $ocv $trunk $sram]
      }
    }
  }

  set limit [expr {$corner in $hold_corners ? {min 0} : ""}]
  dict for {class results} $found {
    set worst {}
    set total 0
    foreach result $results {
      if {![llength $result]} { continue }
      incr total [lindex $result 1]
      if {![llength $worst] || [lindex $result 0] < [lindex $worst 0]} { set worst $result }
    }
    if {![llength $worst]} {
      empty_row $corner hold_$class
      continue
    }
    lassign $worst slack count trunk ocv sram
    row $corner hold_$class $slack $total $trunk $ocv $limit [expr {$sram ? "estimate" : "measured"}]
  }

  # Every slice copy must launch and capture paths to and from the top,
  # or a copy without a clock would drop out of the figures unseen.
  foreach slice $slices {
    if {![dict exists $reached $slice in] || ![dict exists $reached $slice out]} {
      corner_error "$scope $mode $corner has no hold path from or into $slice"
    }
  }

  # Path between levels with the most trunk OCV
  if {$scope ne "slice"} {
    if {![llength $most_ocv]} { corner_error "$scope $mode $corner has no path between levels through the H-tree" }
    lassign $most_ocv slack start_pin end_pin ocv trunk sram
    row $corner hold_most_trunk_ocv $slack $between_count $trunk $ocv $limit [expr {$sram ? "estimate" : "measured"}]
    puts [format "corner path %s %s %s most trunk OCV: %.1f ps from %s to %s, trunk %s, trunk OCV %s" \
      $scope $corner $mode $slack $start_pin $end_pin $trunk $ocv]
  }
}

close $rows
puts "corner report $scope $mode done"
