# ============================================================================
# scan.tcl : scan flip-flop swap and chain stitching by location
# ============================================================================

# Swap every flip-flop for its scan twin
# SDFH keeps the QN polarity of DFFHQN (both store the inverse of D), so the
# function is unchanged and every chain link inverts.
proc swap_scan_flops {enable_port} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count  0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      replace_master $inst $twin
      [[$block findInst $name] findITerm SE] connect $enable
      incr count
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      error "[$inst getName] is a $master, which has no scan twin in the flow"
    }
  }
  puts "scan: $count flip-flops swapped for SDFH"
  return $count
}

# The kit's twins carry two more pins, which dbInst swapMaster refuses
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set group [$inst getGroup]
  $inst rename "${name}__old"
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets { [$twin findITerm $pin] connect $net }
  if {$group ne "NULL"} { $group addInst $twin }
  odb::dbInst_destroy $inst
  return $twin
}

# Scan flops ordered by location into balanced chains
# Each chain takes one band of the block that runs away from the scan
# ports, goes out along one half of the band and back along the other, so
# both of its ends lie at the edge that holds the ports.
proc stitch_scan_chains {in_ports out_ports port_side first_stages} {
  set block [ord::get_db_block]
  set chain_count [llength $in_ports]
  if {$port_side in {east west}} {
    set across 2
    set along  1
  } else {
    set across 1
    set along  2
  }
  set outward [expr {$port_side in {east north} ? "-decreasing" : "-increasing"}]
  set inward  [expr {$port_side in {east north} ? "-increasing" : "-decreasing"}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set total [llength $flops]
  if {$total < $chain_count} { error "scan: $total flops for $chain_count chains" }
  set flops [lsort -integer -index $across $flops]

  set start 0
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set band   [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half   [expr {$length / 2}]
    set first  [lrange $band $half end]
    set second [lrange $band 0 [expr {$half - 1}]]
    set order  [concat [lsort -integer $outward -index $along $first] [lsort -integer $inward -index $along $second]]
    set chain_insts {}
    foreach entry $order { lappend chain_insts [lindex $entry 0] }

    # A synchronizer's first stage never ends a chain
    set last [lindex $chain_insts end]
    if {[lsearch -exact $first_stages $last] >= 0} {
      set chain_insts [linsert [lrange $chain_insts 0 end-1] end-1 $last]
    }

    connect_chain $chain_insts [lindex $in_ports $chain] [lindex $out_ports $chain]
    lappend lengths [llength $chain_insts]
  }
  puts "scan: $chain_count chains of [lsort -integer -unique $lengths] flops"
  return $lengths
}

# Registers whose D comes from an asynchronous input, through buffers only
proc first_stages {ports} {
  set block [ord::get_db_block]
  set stages {}
  foreach port $ports {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend stages $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
  }
  return $stages
}

proc connect_chain {insts in_port out_port} {
  set block [ord::get_db_block]
  set scan_in  [$block findBTerm $in_port]
  set scan_out [$block findBTerm $out_port]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no port $in_port or $out_port" }

  set bit      [chain_bit $in_port]
  set entry    [scan_buffer [$scan_in getNet] [lindex $insts 0] "scan_buffer_in_$bit"]
  set previous [scan_gate $entry [lindex $insts 0] "scan_gate_in_$bit"]
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $qn connect $previous
    }
  }

  # The RTL ties each scan output low, and that driver goes with its net
  set stub [$scan_out getNet]
  $scan_out disconnect
  remove_stub $stub
  set gated [scan_gate $previous [lindex $insts end] "scan_gate_out_[chain_bit $out_port]"]
  $scan_out connect [scan_buffer $gated [lindex $insts end] "scan_buffer_out_[chain_bit $out_port]"]
}

proc chain_bit {port} {
  if {![regexp {\[([0-9]+)\]$} $port -> bit]} { error "scan: $port has no bit" }
  return $bit
}

# Chain ends gated by scan_en
# Each chain enters and leaves its level through an AND with scan_en, so
# that in functional mode, with scan_en low, the scan ports are constant
# and no port budget times them. The gate is placed at the flop that it
# serves and legalized with the rest.
proc scan_gate {net near name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_gate_master]
  set gate   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_y"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [scan_enable_net]
  [$gate findITerm Y] connect $output
  set box [$near getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  return $output
}

# Each scan port meets a buffer of its own, as every other port does.
# Setup repair took the input buffers out, so they are held.
proc scan_buffer {net near name} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_master] $name]
  set output [odb::dbNet_create $block "${name}_y"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [$near getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $output
}

# The net behind scan_en's own port buffer, or the port's net without one
proc scan_enable_net {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
      }
    }
  }
  return $net
}

# Tie cell and port buffer that drove a scan output before stitching
proc remove_stub {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { return }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} { return }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} { odb::dbNet_destroy $input }
  }
}

# Chains reordered by clock leaf
# Stitching by location comes before the tree, so most chain links joined
# flops on different clock leaves, whose clock paths part high in the
# tree. Such a link gets little common-path credit, and hold repair padded
# it. Once the tree stands, each chain keeps its flops and its ends but
# takes them a leaf at a time, the leaves in the order of their flops along
# the chain as stitched.
proc reorder_scan_chains {bits first_stages} {
  set block [ord::get_db_block]
  set sources [scan_sources]
  set next [dict create]
  dict for {element source} $sources {
    if {![string match scan_gate_out_* $element]} { dict set next $source $element }
  }

  set crossings_before 0
  set crossings_after  0
  foreach bit $bits {
    set gate_in  [$block findInst "scan_gate_in_$bit"]
    set gate_out [$block findInst "scan_gate_out_$bit"]
    if {$gate_in eq "NULL" || $gate_out eq "NULL"} { error "scan: chain $bit has no gates" }

    set chain {}
    set element [$gate_in getName]
    while {[dict exists $next $element]} {
      set element [dict get $next $element]
      lappend chain $element
    }
    set last_source [dict get $sources [$gate_out getName]]
    if {![llength $chain] || [lindex $chain end] ne $last_source} {
      error "scan: chain $bit ends on $last_source, traced to [lindex $chain end]"
    }

    # Leaves in the order of their flops' mean place along the chain
    set leaves [dict create]
    set index 0
    foreach name $chain {
      dict lappend leaves [leaf_of $name] [list $index $name]
      incr index
    }
    set order {}
    dict for {leaf members} $leaves {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
      lappend order [list $mean [lmap member $members { lindex $member 1 }]]
    }
    set reordered {}
    foreach group [lsort -real -index 0 $order] { lappend reordered {*}[lindex $group 1] }

    # A synchronizer's first stage never ends a chain
    set last [$block findInst [lindex $reordered end]]
    if {[lsearch -exact $first_stages $last] >= 0} {
      set reordered [linsert [lrange $reordered 0 end-1] end-1 [$last getName]]
    }

    incr crossings_before [leaf_crossings $chain]
    incr crossings_after  [leaf_crossings $reordered]
    relink_chain $gate_in $reordered $gate_out
  }
  remove_idle_buffers
  puts "scan: chains reordered by clock leaf, $crossings_before links across leaves before, $crossings_after after"
}

proc leaf_of {name} {
  return [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
}

proc leaf_crossings {chain} {
  set count 0
  foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
    if {[leaf_of $first] ne [leaf_of $second]} { incr count }
  }
  return $count
}

# The scan element behind each flop's SI and each output gate's A, through
# any buffer or inverter on the link
proc scan_sources {} {
  set block [ord::get_db_block]
  set sources [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pin SI
    } elseif {[string match scan_gate_out_* [$inst getName]]} {
      set pin A
    } else {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { error "scan: [$inst getName]/$pin has no driver" }
      if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} { break }
      set net [[$driver findITerm A] getNet]
    }
    dict set sources [$inst getName] [$driver getName]
  }
  return $sources
}

proc relink_chain {gate_in flops gate_out} {
  set block [ord::get_db_block]
  set previous [[$gate_in findITerm Y] getNet]
  foreach name $flops {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set a [$gate_out findITerm A]
  $a disconnect
  $a connect $previous
}

# Buffers and inverters left driving nothing after the relink
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} { continue }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} { odb::dbNet_destroy $output }
      incr removed
      set found 1
    }
  }
  puts "scan: $removed idle buffers removed"
}
