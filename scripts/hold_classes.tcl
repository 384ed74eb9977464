# ============================================================================
# hold_classes.tcl : hold buffers of a routed level by path class
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/common/setup.tcl
source $flow_dir/common/query.tcl

# Clock arrivals are read at FF. The margin is that of the flow's hold
# repair, in ps.
set corner      FF
set hold_margin 5

proc hold_error {message} {
  global level
  puts "hold FAIL $level $message"
  exit 1
}

foreach path [list $::env(DB) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} { hold_error "missing input $path" }
}

# ---------------------------------------------------------------- design
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
# The slow corner is read too, since the constraints name its libraries
define_corners SS FF
foreach scene {SS FF} {
  foreach lib [concat [corner_libs $scene] $sram_libs $block_libs($scene)] {
    read_liberty -corner $scene $lib
  }
}
if {[catch {read_db $::env(DB)} message]} { hold_error "unreadable database $::env(DB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { hold_error "$::env(DB) holds no block" }
if {[$block getName] ne $design} { hold_error "$::env(DB) holds [$block getName], not $design" }

set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} { hold_error "constraints $::env(SDC): $message" }
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} { hold_error "parasitics $::env(SPEF): $message" }

# ---------------------------------------------------------------- cell kinds
# Hold buffers are told as layout_report.tcl tells them: the repair names
# its cells hold<N>, and the kit's HB* masters serve hold repair alone.
proc is_hold {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# Partition instances are blocks with a LEF of their own, SRAMs the rest
set partition_masters [dict create]
foreach lef_block $block_lefs {
  dict set partition_masters [file rootname [file tail $lef_block]] 1
}
proc is_partition {inst} {
  global partition_masters
  return [expr {[[$inst getMaster] isBlock] && [dict exists $partition_masters [[$inst getMaster] getName]]}]
}
proc is_sram {inst} {
  return [expr {[[$inst getMaster] isBlock] && ![is_partition $inst]}]
}

# First level of the hierarchical name, the RTL unit
proc unit_of {inst} {
  set parts [split [plain_name $inst] /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(level)"}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ---------------------------------------------------------------- tracing
# The driver of the net into a hold buffer, back through buffers, as a
# list {kind object name}
proc trace_driver {inst} {
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
  }
  if {$input eq ""} { return [list none "" ""] }
  set net [$input getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "" [$net getName]] }
    set cell [$driver getInst]
    if {![is_buffer $cell]} { return [list pin $driver [pin_name $driver]] }
    set next ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return [list none "" [$cell getName]] }
    set net $next
  }
}

# The sink pins of a hold buffer, forward through buffers
proc trace_sinks {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set sinks {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [list port $bterm [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set cell [$iterm getInst]
      if {[is_buffer $cell]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend sinks [list pin $iterm [pin_name $iterm]]
      }
    }
  }
  return $sinks
}

proc is_scan_port {name} {
  return [regexp {^scan_(in|out)} $name]
}

# Kind of a driver: flop, scan_port, port, sram, partition, logic, none
proc driver_kind {driver} {
  lassign $driver type object name
  if {$type eq "none"} { return none }
  if {$type eq "port"} { return [expr {[is_scan_port $name] ? "scan_port" : "port"}] }
  set cell [$object getInst]
  if {[is_partition $cell]} {
    return [expr {[is_scan_port [[$object getMTerm] getName]] ? "scan_port" : "port"}]
  }
  if {[is_sram $cell]} { return sram }
  if {[is_flop $cell]} { return flop }
  return logic
}

# Class of one sink, given the driver's kind
proc sink_class {driver_kind sink} {
  lassign $sink type object name
  if {$type eq "port"} {
    set pin_kind [expr {[is_scan_port $name] ? "scan_port" : "port"}]
  } else {
    set cell [$object getInst]
    set mterm [[$object getMTerm] getName]
    if {[is_partition $cell]} {
      set pin_kind [expr {[is_scan_port $mterm] ? "scan_port" : "port"}]
    } elseif {[is_sram $cell]} {
      return sram_pin
    } elseif {[is_flop $cell] && $mterm eq "SI"} {
      set pin_kind si
    } elseif {[is_flop $cell] && $mterm eq "SE"} {
      set pin_kind se
    } else {
      set pin_kind data
    }
  }
  switch -- $driver_kind,$pin_kind {
    flop,si           { return scan_shift }
    scan_port,si      -
    scan_port,scan_port -
    flop,scan_port    { return scan_port }
  }
  if {$pin_kind eq "se" || $driver_kind eq "scan_port" || $pin_kind eq "scan_port"} { return other }
  if {$driver_kind eq "port" || $pin_kind eq "port"} { return boundary }
  if {$pin_kind eq "data" && $driver_kind in {flop logic sram}} { return functional }
  return other
}

# Unit of the flop that captures the worst early path through a pin
proc capture_unit {pin_name} {
  set path_ends [find_timing_paths -path_delay min -scenes $::corner -through [get_pins $pin_name] -group_path_count 1]
  if {![llength $path_ends]} { return "" }
  set endpoint [get_property [lindex $path_ends 0] endpoint]
  set name [get_full_name $endpoint]
  set parts [split [string map {"\\/" "/" "." "/"} $name] /]
  if {[llength $parts] < 2} { return "" }
  if {[llength $parts] == 2} { return "(level)" }
  return [lindex $parts 0]
}

# Worst early slack through a pin at one corner, in ps
proc through_slack {pin_name scene} {
  set path_ends [find_timing_paths -path_delay min -scenes $scene -through [get_pins $pin_name] -group_path_count 1]
  if {![llength $path_ends]} { return "" }
  return [expr {1e12 * [[lindex $path_ends 0] slack]}]
}

proc median {values} {
  if {![llength $values]} { return "" }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Clock arrival at a flop's clock pin, midway between early and late, which
# is the arrival without the 5% derate
proc clock_arrival {pin_name} {
  global corner
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    hold_error "no rising clock arrival at $pin_name: [string trim $text]"
  }
  return [expr {($early + $late) / 2.0}]
}

# ---------------------------------------------------------------- stages
# A hold buffer belongs to the first stage whose DEF holds its name, given
# as STAGE=FILE pairs in run order. Buffers in none of them came later,
# and HB* cells under other names are listed apart.
set stage_names {}
set stage_of [dict create]
foreach entry [expr {[info exists ::env(STAGE_DEFS)] ? $::env(STAGE_DEFS) : ""}] {
  lassign [split $entry =] stage_name def
  if {![file readable $def]} { hold_error "missing input $def" }
  lappend stage_names $stage_name
  if {[catch {exec grep -oE {^ *- hold[0-9]+ } $def} names]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} { hold_error "grep on $def: $names" }
    set names {}
  }
  foreach {- name} $names {
    if {![dict exists $stage_of $name]} { dict set stage_of $name $stage_name }
  }
}
lappend stage_names later unnamed

# ---------------------------------------------------------------- classify
set order {scan_shift scan_port functional boundary sram_pin other}
set precedence {scan_shift scan_port sram_pin boundary functional other}
foreach class $order {
  set count($class)   0
  set area($class)    0.0
  set untimed($class) 0
  set slacks($class,FF) {}
  set slacks($class,SS) {}
}
set hold_total 0
set hold_area  0.0
set shared     0
set by_stage   [dict create]
set units      [dict create]
set unit_area  [dict create]
set others     [dict create]
set ports      [dict create]
set cell_area  0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} { continue }
  if {[$master isBlock]} { continue }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {![is_hold $inst]} { continue }

  incr hold_total
  set size [master_area $master]
  set hold_area [expr {$hold_area + $size}]
  set driver [trace_driver $inst]
  set kind [driver_kind $driver]
  set sinks [trace_sinks $inst]

  set classes [dict create]
  foreach sink $sinks { dict set classes [sink_class $kind $sink] 1 }
  if {![dict size $classes]} { dict set classes other 1 }
  if {[dict size $classes] > 1} { incr shared }
  foreach class $precedence {
    if {[dict exists $classes $class]} { break }
  }
  incr count($class)
  set area($class) [expr {$area($class) + $size}]
  if {![regexp {^hold\d+$} [$inst getName]]} {
    set stage unnamed
  } elseif {[dict exists $stage_of [$inst getName]]} {
    set stage [dict get $stage_of [$inst getName]]
  } else {
    set stage later
  }
  dict incr by_stage $class,$stage

  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [pin_name $iterm] }
  }
  set fast [through_slack $output FF]
  set slow [through_slack $output SS]
  if {$fast eq "" || $slow eq ""} {
    incr untimed($class)
  } else {
    lappend slacks($class,FF) $fast
    lappend slacks($class,SS) $slow
  }

  switch $class {
    functional {
      # A data pin of a flop names the unit, logic the worst early path
      set unit ""
      foreach sink $sinks {
        lassign $sink type object
        if {$type eq "pin" && [is_flop [$object getInst]]} { set unit [unit_of [$object getInst]]; break }
      }
      if {$unit eq ""} { set unit [capture_unit $output] }
      if {$unit eq ""} { set unit "(no flop)" }
      dict incr units $unit
      dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $size}]
    }
    boundary {
      # Named by the port, or the partition pin, without its bit index
      set port ""
      if {$kind eq "port"} { set port [lindex $driver 2] }
      foreach sink $sinks {
        if {$port ne ""} { break }
        lassign $sink type object name
        if {$type eq "port" || [is_partition [$object getInst]]} { set port $name }
      }
      regsub {\[\d+\]$} [string map {"\\" ""} $port] {} port
      dict incr ports $port
    }
    other {
      set sink_names [lsort -unique [lmap sink $sinks { lindex [split [lindex $sink 2] /] end }]]
      dict incr others "$kind -> [join [lrange $sink_names 0 2] ,]"
    }
  }
}
if {$hold_total == 0} { hold_error "no hold buffers in $::env(DB)" }
puts "hold classes $level: $hold_total hold buffers, $shared with sinks of more than one class"

# ---------------------------------------------------------------- links
# Every chain link, from the SI pin of a flop back through buffers to the
# QN pin of the flop before it
proc chain_link {capture} {
  set net [[$capture findITerm SI] getNet]
  set holds 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {![is_buffer $cell]} { break }
    incr holds [is_hold $cell]
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  if {$net eq "NULL" || ![is_flop $cell] || [[$driver getMTerm] getName] ne "QN"} { return "" }
  return [list $cell $holds]
}

# Hold slack of a link at one corner, and the slack with its buffers and
# wire taken out (the QN to SI delay added back), in ps
proc link_slack {launch_name capture_name scene} {
  set path_ends [find_timing_paths -path_delay min -scenes $scene \
    -from [get_pins $launch_name/CLK] -to [get_pins $capture_name/SI]]
  if {![llength $path_ends]} { hold_error "no hold path from $launch_name to $capture_name/SI in $scene" }
  set path_end [lindex $path_ends 0]
  set points [$path_end points]
  set start [[lindex $points 0] arrival]
  foreach point $points {
    if {[string match */QN [get_full_name [$point pin]]]} { set start [$point arrival] }
  }
  set stretch [expr {[[lindex $points end] arrival] - $start}]
  set slack [expr {1e12 * [$path_end slack]}]
  return [list $slack [expr {$slack - 1e12 * $stretch}] [expr {-1e12 * [$path_end check_crpr]}]]
}

set groups {same,held different,held same,bare different,bare}
foreach group $groups {
  foreach figure {links buffers skew crpr slack_ff slack_ss open_ff open_ss short_ff short_ss span} {
    set link($group,$figure) {}
  }
}
foreach capture [$block getInsts] {
  if {![string match SDFH* [[$capture getMaster] getName]]} { continue }
  set found [chain_link $capture]
  if {$found eq ""} { continue }
  lassign $found launch holds
  set launch_name  [$launch getName]
  set capture_name [$capture getName]
  set leaf [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet] ? "same" : "different"}]
  set group $leaf,[expr {$holds ? "held" : "bare"}]
  lappend link($group,links) 1
  lappend link($group,buffers) $holds
  lappend link($group,skew) [expr {[clock_arrival $capture_name/CLK] - [clock_arrival $launch_name/CLK]}]
  foreach scene {FF SS} {
    set suffix [string tolower $scene]
    lassign [link_slack $launch_name $capture_name $scene] slack open crpr
    lappend link($group,slack_$suffix) $slack
    lappend link($group,open_$suffix) $open
    if {$open < $hold_margin} { lappend link($group,short_$suffix) 1 }
    if {$scene eq "FF"} { lappend link($group,crpr) $crpr }
  }
  set first [$launch getBBox]
  set second [$capture getBBox]
  lappend link($group,span) [um [expr {abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])}]]
}

# ---------------------------------------------------------------- rows
set rows [open $::env(REPORT) w]
proc out {line} {
  global rows
  puts $rows $line
  puts "hold row $line"
}

out [format "%-10s %-22s %7s %9s %7s" level class buffers area_um2 share]
foreach class $order {
  out [format "%-10s %-22s %7d %9.2f %6.1f%%" $level $class $count($class) $area($class) \
    [expr {100.0 * $area($class) / $hold_area}]]
}
out [format "%-10s %-22s %7d %9.2f %6.1f%%" $level total $hold_total $hold_area 100.0]
out [format "%-10s %-22s %7d" $level shared_sinks $shared]
out [format "%-10s %-22s %9.2f" $level cell_area $cell_area]
out ""

# Worst early slack through each buffer now, medians in ps, and the
# buffers with more than 20 ps at both corners
out [format "%-10s %-22s %8s %8s %8s %8s %8s" level class slack_ff slack_ss ss_worse over_20 untimed]
foreach class $order {
  set ff $slacks($class,FF)
  set ss $slacks($class,SS)
  set worse 0
  set over 0
  foreach fast $ff slow $ss {
    if {$fast eq "" || $slow eq ""} { continue }
    if {$slow < $fast} { incr worse }
    if {$fast > 20 && $slow > 20} { incr over }
  }
  set ff_median [median $ff]
  set ss_median [median $ss]
  out [format "%-10s %-22s %8s %8s %8d %8d %8d" $level $class \
    [expr {$ff_median eq "" ? "-" : [format %.1f $ff_median]}] \
    [expr {$ss_median eq "" ? "-" : [format %.1f $ss_median]}] $worse $over $untimed($class)]
}
out ""

# Buffers of each class by the stage that inserted them
out [format "%-10s %-22s [string repeat { %9s} [llength $stage_names]]" level class {*}$stage_names]
foreach class $order {
  set counts [lmap stage $stage_names { expr {[dict exists $by_stage $class,$stage] ? [dict get $by_stage $class,$stage] : 0} }]
  out [format "%-10s %-22s [string repeat { %9d} [llength $stage_names]]" $level $class {*}$counts]
}
out ""

out [format "%-10s %-22s %7s %9s" level unit buffers area_um2]
foreach {unit number} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  out [format "%-10s %-22s %7d %9.2f" $level $unit $number [dict get $unit_area $unit]]
}
out ""

out [format "%-10s %-22s %7s" level boundary_port buffers]
foreach {port number} [lsort -stride 2 -index 1 -integer -decreasing $ports] {
  out [format "%-10s %-22s %7d" $level $port $number]
}
out ""

# Chain links by clock net and by hold buffers, medians in ps and um
out [format "%-10s %-15s %6s %7s %6s %6s %8s %8s %8s %8s %6s %6s %6s" \
  level link links buffers skew crpr slack_ff slack_ss bare_ff bare_ss short_ff short_ss span]
foreach group $groups {
  set number [llength $link($group,links)]
  if {$number == 0} {
    out [format "%-10s %-15s %6d" $level $group 0]
    continue
  }
  out [format "%-10s %-15s %6d %7d %6.1f %6.1f %8.1f %8.1f %8.1f %8.1f %6d %6d %6.1f" $level $group $number \
    [tcl::mathop::+ {*}$link($group,buffers)] [median $link($group,skew)] [median $link($group,crpr)] \
    [median $link($group,slack_ff)] [median $link($group,slack_ss)] \
    [median $link($group,open_ff)] [median $link($group,open_ss)] \
    [llength $link($group,short_ff)] [llength $link($group,short_ss)] [median $link($group,span)]]
}
out ""

# Capture minus launch arrival at FF on the links with hold buffers, in 10 ps bins
out [format "%-10s %-15s %-12s %6s" level link skew_ps links]
foreach group {same,held different,held} {
  set bins [dict create]
  foreach value $link($group,skew) {
    dict incr bins [expr {int(floor($value / 10.0)) * 10}]
  }
  foreach bin [lsort -integer [dict keys $bins]] {
    out [format "%-10s %-15s %-12s %6d" $level $group "\[$bin,[expr {$bin + 10}])" [dict get $bins $bin]]
  }
}
out ""

out [format "%-10s %-40s %7s" level other_driver_and_sinks buffers]
foreach {pattern number} [lsort -stride 2 -index 1 -integer -decreasing $others] {
  out [format "%-10s %-40s %7d" $level $pattern $number]
}
out ""
close $rows
puts "hold classes $level done"
