# ============================================================================
# macro_hold.tcl : hold cells at macro inputs inside the channel regions
# ============================================================================

# The routed repair places no cell inside a region that its group holds,
# so a macro input whose driver stands in a channel region keeps the hold
# that the channel's logic gives it. At the slice's line buffers the
# write data into u_lbuf.u_ram0 read 13 ps of hold at FF on the flow's
# extraction and 3.5 ps at sign-off, whose timing puts the SRAM's clock
# 7 ps later and the data 2 ps earlier. Each macro input under the
# target gets one delay cell beside its pin, in the group of the region
# that holds that point, so that the legalizer keeps it there. The cell is
# the smallest of the list whose delay at FF brings the pin to the target,
# where its setup at SS keeps the given slack with two and a half times
# that delay spent. The delays are the kit's at FF for 5 ps of input slew
# and 1.44 fF of load, since the timer reads the new net without wires
# until the level is extracted again: there one HB1 seemed to give 24 ps,
# and at sign-off an input that read -8.6 ps before the repair came to
# 4.2 ps with it.
set macro_hold_delay [dict create \
  HB1xp67_ASAP7_75t_L 14.0 HB2xp67_ASAP7_75t_L 20.0 HB3xp67_ASAP7_75t_L 26.7 HB4xp67_ASAP7_75t_L 34.1]

proc pad_macro_inputs {target setup cells} {
  set block  [ord::get_db_block]
  set padded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "pdsc_slice"} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || [sta::is_clock $pin]} { continue }
      set path [find_timing_paths -to $pin -path_delay min -corner FF]
      if {$path eq ""} { continue }
      set slack [get_property $path slack]
      if {$slack >= $target} { continue }
      # the smallest cell that reaches the target, the largest else
      set cell [lindex $cells end]
      foreach candidate $cells {
        if {$slack + [dict get $::macro_hold_delay $candidate] >= $target} {
          set cell $candidate
          break
        }
      }
      # the delay cell must leave setup in hand at SS
      set late [find_timing_paths -to $pin -path_delay max -corner SS]
      if {$late eq "" || [get_property $late slack] - 2.5 * [dict get $::macro_hold_delay $cell] < $setup} {
        puts [format "macro hold: %s at %.1f ps left as it is, setup at SS too short" [get_full_name $pin] $slack]
        continue
      }

      lassign [iterm_point $iterm] x y
      set name hold_macro_$padded
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name $name -net_name $name]
      set new [$block findInst [get_full_name $buffer]]
      if {$new eq "NULL"} { error "macro hold: no cell $name was inserted at [get_full_name $pin]" }
      set group ""
      foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
          if {$x >= [um [$box xMin]] - 2.5 && $x <= [um [$box xMax]] + 2.5 && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
            set group [lindex [$region getGroups] 0]
          }
        }
      }
      if {$group ne ""} { $group addInst $new }
      puts [format "macro hold: %s at %.1f ps, %s %s %s" [get_full_name $pin] $slack \
        [$new getName] [[$new getMaster] getName] \
        [expr {$group eq "" ? "outside the regions" : "in group [$group getName]"}]]
      incr padded
    }
  }
  return $padded
}
