# ============================================================================
# flat_timing.tcl : setup and hold of both levels read flat
# ============================================================================

source [file dirname [file normalize [info script]]]/flat_design.tcl

set mode    $::env(MODE)
set rows    [open $::env(REPORT).rows w]
set details $::env(REPORT)
close [open $details w]
read_mode $mode

# Paths go to the details file by the report's own redirection, which
# with_output_to_variable does not catch.
proc section {title} {
  global details
  set stream [open $details a]
  puts $stream "\n==== $title"
  close $stream
}

proc row {check corner scope worst total violations paths} {
  global rows mode
  set line [format "%-6s %-3s %-6s %-20s %9.1f %10.1f %6d %7d" \
    $mode $corner $check $scope $worst $total $violations $paths]
  puts $rows $line
  puts "flat row $line"
}

# Worst path of each endpoint, as {slack start end} in ps. The path count
# stands far above the design's endpoints, and reaching it is a failure.
proc endpoint_paths {delay corner args} {
  set most  1000000
  set found {}
  set ends  [find_timing_paths -path_delay $delay -scenes $corner \
               -group_path_count $most -endpoint_path_count 1 {*}$args]
  if {[llength $ends] >= $most} { flat_error "$delay paths at $corner reach the count of $most" }
  foreach end $ends {
    lappend found [list [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  return $found
}

proc figures {paths} {
  set worst 1e30
  set total 0.0
  set violations 0
  foreach path $paths {
    set slack [lindex $path 0]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violations
    }
  }
  return [list $worst $total $violations [llength $paths]]
}

# ------------------------------------------------------------ whole design
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set paths [endpoint_paths $delay $corner]
    if {![llength $paths]} { flat_error "$mode $corner $check has no timed path" }
    row $check $corner all {*}[figures $paths]
    section "$mode $corner $check, worst endpoints and worst path"
    report_checks -path_delay $delay -scenes $corner -group_path_count 10 -format end -digits 1 >> $details
    report_checks -path_delay $delay -scenes $corner -format full_clock -digits 1 -fields {slew cap fanout} >> $details
  }
}

# ---------------------------------------------------------- between levels
# A path between levels passes a port of a slice copy. Hold of every such
# path is grouped by the levels that launch and capture it, and each copy
# must show paths both in and out.
set boundary {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_full_name $pin] ne "$slice/clk"} { lappend boundary $pin }
  }
}

foreach corner $corners {
  set pairs [dict create]
  foreach path [endpoint_paths min $corner -through $boundary] {
    lassign $path slack start end
    set from [owner $start]
    set to [owner $end]
    dict lappend pairs "$from>$to" $path
  }
  foreach slice $slices {
    set inward 0
    set outward 0
    dict for {pair paths} $pairs {
      lassign [split $pair >] from to
      if {$to eq $slice && $from ne $slice} { incr inward }
      if {$from eq $slice && $to ne $slice} { incr outward }
    }
    if {!$inward || !$outward} {
      flat_error "$mode $corner no hold path into or out of $slice (in $inward, out $outward groups)"
    }
  }
  set all {}
  set worst_paths {}
  foreach pair [lsort [dict keys $pairs]] {
    set paths [dict get $pairs $pair]
    row hold $corner $pair {*}[figures $paths]
    lappend all {*}$paths
    lappend worst_paths $pair [lindex [lsort -real -index 0 $paths] 0]
  }
  row hold $corner between {*}[figures $all]

  section "$mode $corner hold between levels, worst endpoints and worst path"
  report_checks -path_delay min -scenes $corner -through $boundary -group_path_count 20 -format end -digits 1 >> $details
  report_checks -path_delay min -scenes $corner -through $boundary -format full_clock -digits 1 \
    -fields {slew cap fanout} >> $details

  # Worst path of each pair of levels
  foreach {pair path} $worst_paths {
    lassign $path slack start end
    section "$mode $corner hold $pair, worst path"
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to   [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    report_checks -path_delay min -scenes $corner -from $from -to $to -through $boundary \
      -format full_clock -digits 1 >> $details
  }
}

close $rows
puts "flat timing $mode done"
