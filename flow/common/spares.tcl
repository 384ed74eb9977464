# ============================================================================
# spares.tcl : spare-cell clusters for metal-only changes
# ============================================================================

# Row area of the level in microns, one box a row
proc spare_rows {} {
  set boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  return $boxes
}

proc nearest_in_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# Nearest point of the row area to a point
proc nearest_row_point {x y rows} {
  set best {}
  set gap 1e12
  foreach box $rows {
    lassign [nearest_in_box $x $y $box] px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $gap} {
      set gap $distance
      set best [list $px $py]
    }
  }
  return $best
}

# Points of the row area on a square raster, the row ends included
proc row_samples {rows step} {
  set points {}
  foreach box $rows {
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2.0}]
    for {set x $x0} {$x < $x1} {set x [expr {$x + $step}]} { lappend points [list $x $y] }
    lappend points [list $x1 $y]
  }
  return $points
}

# Largest distance from the row area to the nearest of a list of points
proc spare_reach_of {rows centres} {
  set worst 0.0
  set where {}
  foreach point [row_samples $rows 1.0] {
    lassign $point x y
    set gap 1e12
    foreach centre $centres {
      lassign $centre cx cy
      set gap [expr {min($gap, hypot($cx - $x, $cy - $y))}]
    }
    if {$gap > $worst} {
      set worst $gap
      set where $point
    }
  }
  return [list $worst $where]
}

# Cluster centres
# A rectangular grid over the rows' extent, each point moved to the nearest row
# where it falls on a macro, and dropped where another centre already
# stands within half a pitch.
proc spare_centres {pitch_x pitch_y} {
  set rows [spare_rows]
  set x0 [tcl::mathfunc::min {*}[lmap box $rows { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $rows { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $rows { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $rows { lindex $box 3 }]]
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch_x)))}]
  set lines   [expr {max(1, int(ceil(($y1 - $y0) / $pitch_y)))}]
  set step_x  [expr {($x1 - $x0) / $columns}]
  set step_y  [expr {($y1 - $y0) / $lines}]
  set centres {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $step_x}]
      set y [expr {$y0 + ($line + 0.5) * $step_y}]
      lassign [nearest_row_point $x $y $rows] x y
      set taken 0
      foreach centre $centres {
        lassign $centre cx cy
        if {abs($cx - $x) < $step_x / 2.0 && abs($cy - $y) < $step_y / 2.0} { set taken 1 }
      }
      if {!$taken} { lappend centres [list $x $y] }
    }
  }
  return $centres
}

# Function of a master, such as nand2 for NAND2x1_ASAP7_75t_L
proc spare_function {master} {
  regexp {^([A-Z]+[0-9]*)} $master -> base
  return [string tolower [regsub {x[0-9p]*$} $base ""]]
}

# The register tree's net: the clock port's net, or the net behind the
# port's own buffer
proc register_clock_net {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { return $net }
  }
  error "spares: no scan flop is clocked from the clk port's net"
}

# ------------------------------------------------------------ placement
# Each cluster takes its mix list from spare_cluster_mixes. Its cells are
# laid in short rows around its centre and legalized with the rest. Every
# input is tied low, each tie cell taking at most spare_tie_fanout pins,
# and every output stays open.
# Spare flops are clock sinks from the start, so that a change that uses
# one leaves the clock tree alone, and sit on no scan chain. A cluster
# keeps its flops only where a register of the ungated tree stands within
# spare_flop_reach of them once legalized, and elsewhere gates of the same
# width take their place (prune_spare_flops). A flop hung
# on a leaf 45 um away saw 89 ps of slew against the 60 ps limit, and a
# clock buffer of its own, tried in two places, came 20 to 40 ps late or
# slowed an SRAM clock into a hold miss that the repair could not mend in
# the crowded line-buffer channels.
proc place_spares {centres mix {alternate {}}} {
  global spare_tie_master spare_tie_fanout spare_cluster_width
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set clock  [register_clock_net]
  set row    [lindex [$block getRows] 0]
  set site_w [um [$row getSpacing]]
  set row_h  [um [[$row getBBox] dy]]
  set tie    [$db findMaster $spare_tie_master]
  if {$tie eq "NULL"} { error "spares: no master $spare_tie_master" }
  set count 0
  set area  0.0

  set cluster 0
  foreach centre $centres cluster_mix [spare_cluster_mixes $centres $mix $alternate] {
    set tag [format "spare_c%02d" $cluster]
    lassign $centre cx cy
    set cells {}
    set made [dict create]
    foreach {name number} $cluster_mix {
      set master [$db findMaster $name]
      if {$master eq "NULL"} { error "spares: no master $name" }
      set function [spare_function $name]
      for {set index 0} {$index < $number} {incr index} {
        dict incr made $function
        set inst [odb::dbInst_create $block $master "${tag}_${function}_[expr {[dict get $made $function] - 1}]"]
        if {$inst eq "NULL"} { error "spares: no instance ${tag}_${function}" }
        lappend cells $inst
      }
    }

    # Inputs to the tie nets, clock pins to the register tree
    set ties 0
    set zeros {}
    set loads $spare_tie_fanout
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
          continue
        }
        if {$loads >= $spare_tie_fanout} {
          set driver [odb::dbInst_create $block $tie "${tag}_tie_$ties"]
          set zero   [odb::dbNet_create $block "${tag}_zero_$ties"]
          [$driver findITerm L] connect $zero
          lappend zeros $zero
          lappend cells $driver
          incr ties
          set loads 0
        }
        $iterm connect $zero
        incr loads
      }
    }
    foreach zero $zeros { $zero setDoNotTouch 1 }

    # A cluster inside a region joins its group, which the legalizer
    # otherwise keeps out of the region
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$cx >= [um [$box xMin]] && $cx <= [um [$box xMax]] && $cy >= [um [$box yMin]] && $cy <= [um [$box yMax]]} {
          foreach group [$region getGroups] {
            foreach inst $cells { $group addInst $inst }
          }
        }
      }
    }

    # Short rows about the centre
    set widths [lmap inst $cells { um [[$inst getMaster] getWidth] }]
    set total  [tcl::mathop::+ {*}$widths]
    set lines  [expr {max(1, int(ceil($total / $spare_cluster_width)))}]
    set x_left [expr {$cx - $spare_cluster_width / 2.0}]
    set y      [expr {$cy - $lines * $row_h / 2.0}]
    set x      $x_left
    foreach inst $cells width $widths {
      if {$x + $width > $x_left + $spare_cluster_width + 1e-6} {
        set x $x_left
        set y [expr {$y + $row_h}]
      }
      $inst setLocation [dbu [expr {floor($x / $site_w) * $site_w}]] [dbu [expr {floor($y / $row_h) * $row_h}]]
      $inst setPlacementStatus PLACED
      if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
      set x [expr {$x + $width}]
      set area [expr {$area + [master_area [$inst getMaster]]}]
      incr count
    }
    incr cluster
  }
  puts [format "spares: %d clusters, %d cells, %.2f um2" $cluster $count $area]
  return [list $cluster $count $area]
}

# ------------------------------------------------------ cluster sizes
# With spare_area_limit at 0, every cluster takes the mix once, and every
# other cluster the alternate list on top of it. Otherwise a cluster takes
# units of the mix in proportion to the registers and logic gates nearest
# to its centre after global placement, since a late fix changes logic
# where logic is: the top's cells crowd round its configuration source and
# the spine's foot, while other clusters of its grid have none. Every
# other unit, counted over the level, takes the alternate list as well,
# and a cluster whose share rounds to no unit takes spare_mix_floor, so
# that each point of the rows keeps the basic functions within
# spare_reach. The units are as many as fit spare_area_limit in um2, tie
# cells included.

# Registers and logic gates nearest to each centre: standard cells other
# than buffers, hold cells, taps and spares
proc spare_weights {centres} {
  set weights [lrepeat [llength $centres] 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    if {[string match spare_c* [$inst getName]] || [regexp {^(BUF|HB|TAP|FILL|DECAP|TIE)} [$master getName]]} { continue }
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    set best 0
    set gap 1e12
    set index 0
    foreach centre $centres {
      lassign $centre cx cy
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$distance < $gap} {
        set gap $distance
        set best $index
      }
      incr index
    }
    lset weights $best [expr {[lindex $weights $best] + 1}]
  }
  return $weights
}

# Area of a mix list with its tie cells, as place_spares ties it
proc spare_mix_area {mixes} {
  global spare_tie_master spare_tie_fanout
  set db     [ord::get_db]
  set area   0.0
  set inputs 0
  foreach {name number} $mixes {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    set area [expr {$area + $number * [master_area $master]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
        incr inputs $number
      }
    }
  }
  set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  return [expr {$area + $ties * [master_area [$db findMaster $spare_tie_master]]}]
}

# Units a cluster takes for a total of units
proc spare_units {weights total} {
  set sum [tcl::mathop::+ 0 {*}$weights]
  if {$sum == 0} { error "spares: no register or logic gate lies in the rows" }
  return [lmap weight $weights { expr {round(double($total) * $weight / $sum)} }]
}

# One mix list a cluster, the units' alternates counted over the level
proc spare_unit_mixes {units mix alternate floor} {
  set mixes {}
  set unit 0
  foreach count $units {
    if {$count == 0} {
      lappend mixes $floor
      continue
    }
    set list {}
    for {set index 0} {$index < $count} {incr index} {
      lappend list {*}$mix
      if {$unit % 2 == 0} { lappend list {*}$alternate }
      incr unit
    }
    lappend mixes $list
  }
  return $mixes
}

proc spare_cluster_mixes {centres mix alternate} {
  global spare_area_limit spare_mix_floor
  if {$spare_area_limit == 0} {
    return [spare_unit_mixes [lrepeat [llength $centres] 1] $mix $alternate {}]
  }
  set weights [spare_weights $centres]
  set best {}
  for {set total 1} {$total <= 40 * [llength $centres]} {incr total} {
    set mixes [spare_unit_mixes [spare_units $weights $total] $mix $alternate $spare_mix_floor]
    set area  [tcl::mathop::+ 0 {*}[lmap list $mixes { spare_mix_area $list }]]
    if {$area > $spare_area_limit} { break }
    set best [list $total $mixes $area]
  }
  if {![llength $best]} { error "spares: not even the floor of every cluster fits $spare_area_limit um2" }
  lassign $best total mixes area
  set units [spare_units $weights $total]
  puts [format "spares: %d units of the mix over %d clusters, %.2f um2 of %.2f allowed; weights %s; units %s" \
    $total [llength $centres] $area $spare_area_limit $weights $units]
  return $mixes
}

# Spare flops far from every register on the clock port's own net give
# their place to gates that fill it exactly, tied to the same net, so that
# nothing else moves.
proc prune_spare_flops {} {
  global spare_flop_stand_in
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set ungated {}
  foreach iterm [[register_clock_net] getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_c* [$inst getName]]} {
      lappend ungated [$inst getLocation]
    }
  }
  set names [dict create]
  foreach inst [spare_insts] { dict set names [$inst getName] 1 }
  set zeros {}
  foreach net [$block getNets] {
    if {[string match spare_c*_zero_* [$net getName]]} {
      $net setDoNotTouch 0
      lappend zeros $net
    }
  }

  set replaced 0
  foreach inst [spare_insts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    set near 0
    foreach place $ungated {
      lassign $place rx ry
      if {[um [expr {abs($rx - $x) + abs($ry - $y)}]] <= $::spare_flop_reach} {
        set near 1
        break
      }
    }
    if {$near} { continue }

    regexp {^(spare_c[0-9]+)_} [$inst getName] -> tag
    set zero   [[$inst findITerm D] getNet]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    foreach name $spare_flop_stand_in {
      set function [spare_function $name]
      set index 0
      while {[dict exists $names ${tag}_${function}_$index]} { incr index }
      set cell [odb::dbInst_create $block [$db findMaster $name] ${tag}_${function}_$index]
      dict set names ${tag}_${function}_$index 1
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $zero }
      }
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    incr replaced
  }
  foreach net $zeros { $net setDoNotTouch 1 }
  puts "spares: $replaced spare flops more than $::spare_flop_reach um from every ungated register gave their place to gates"
}

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# Spares held where legalization left them
proc hold_spares {} {
  foreach inst [spare_insts] { $inst setPlacementStatus FIRM }
}

# ---------------------------------------------------------------- report
# The list of spares with their places, the area against the level's own
# standard cells, and the largest distance from the row area to a
# cluster's centre. A spare whose input left its tie net or whose output
# drives a net fails the stage, as does a reach over the limit.
proc report_spares {stage} {
  global build_dir spare_reach
  set block    [ord::get_db_block]
  set clusters [dict create]
  set faults   {}
  set area     0.0
  set own      0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
    set own [expr {$own + [master_area $master]}]
  }

  set stream [open $build_dir/spares.tsv w]
  puts $stream "instance\tmaster\tfunction\tcluster\tx_um\ty_um"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    regexp {^spare_c([0-9]+)_} $name -> cluster
    dict lappend clusters $cluster [list $x $y]
    set area [expr {$area + [master_area [$inst getMaster]]}]
    puts $stream [format "%s\t%s\t%s\t%d\t%.3f\t%.3f" $name $master [spare_function $master] [scan $cluster %d] $x $y]

    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          if {![string match TIE* $master]} { continue }
          lappend faults "$name/$pin open"
        } elseif {![string match TIE* $master]} {
          lappend faults "$name/$pin drives [$net getName]"
        }
      } elseif {[$iterm isInputSignal] && $pin ne "CLK"} {
        if {$net eq "NULL" || ![string match spare_c*_zero_* [$net getName]]} { lappend faults "$name/$pin not tied" }
      } elseif {$pin eq "CLK" && ($net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]])} {
        lappend faults "$name/CLK on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
    }
  }
  close $stream

  set centres {}
  dict for {cluster places} $clusters {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  lassign [spare_reach_of [spare_rows] $centres] worst where
  set share [expr {$own > 0 ? 100.0 * $area / ($own - $area) : 0.0}]
  set line [format "spares %s: %d clusters, %d cells, %.2f um2, %.2f%% of the other standard cells, largest distance to a cluster %.1f um at (%.1f %.1f)" \
    $stage [dict size $clusters] [llength [spare_insts]] $area $share $worst {*}$where]
  puts $line
  if {[llength $faults]} { error "spares: [llength $faults] faults, such as [lrange $faults 0 4]" }
  if {$worst > $spare_reach} { error "spares: a point of the row area lies $worst um from a cluster, over $spare_reach" }
  return $line
}

# ------------------------------------------------------------ clock pins
# Spare flops wait off the clock while the tree is built, since sinks on a
# grid over the whole block gave the builder a thirteenth level, and then
# each joins the leaf of the nearest register whose clock runs through
# buffers alone.
proc hold_spare_clocks {} {
  set held {}
  foreach inst [spare_insts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    $iterm disconnect
    lappend held $iterm
  }
  puts "clock: [llength $held] spare flop clock pins held off the tree"
  return $held
}

proc hang_spare_clocks {held} {
  set registers {}
  set ungated [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { continue }
    if {![dict exists $ungated $net]} { dict set ungated $net [ungated_net $net] }
    if {[dict get $ungated $net]} { lappend registers [list {*}[$inst getLocation] $net] }
  }
  if {![llength $registers]} { error "spares: no register on an ungated leaf" }

  set worst 0.0
  foreach iterm $held {
    lassign [[$iterm getInst] getLocation] x y
    set near 1e12
    foreach register $registers {
      lassign $register rx ry net
      set gap [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$gap < $near} {
        set near $gap
        set best $net
      }
    }
    $iterm connect $best
    set worst [expr {max($worst, [um $near])}]
  }
  puts [format "clock: %d spare flops on ungated leaves, the farthest %.1f um from its register" [llength $held] $worst]
  if {$worst > 2.0 * $::spare_flop_reach} { error "spares: a spare flop lies $worst um from the nearest ungated register" }
}
