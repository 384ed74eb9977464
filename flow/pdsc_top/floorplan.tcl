# ============================================================================
# floorplan.tcl : top outline, partitions, spine macros, pins and grid
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- outline
# Four slices around a central spine, with the long side south. Edges and
# the channel sit on the grid that holds both the rows and the M4 tracks,
# so that every slice pin lands on a top track.
set slice_master [[ord::get_db] findMaster pdsc_slice]
set slice_width  [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set row_grid     2.16

set margin_x [expr {round($edge_margin / $width_step) * $width_step}]
set margin_y [expr {round($edge_margin / $row_grid) * $row_grid}]
set spine    [expr {round($spine_width / $width_step) * $width_step}]
set channel  [expr {$channel_height - fmod($slice_height + $channel_height, $row_grid)}]
set width    [expr {2.0 * ($slice_width + $margin_x) + $spine}]
set height   [expr {2.0 * ($slice_height + $margin_y) + $channel}]
puts [format "floorplan: outline %.3f x %.3f um (%.3f:1), spine %.3f um, channel %.3f um" \
  $width $height [expr {$width / $height}] $spine $channel]

initialize_floorplan -die_area "0 0 $width $height" -site $site_name \
  -core_area "$margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]"
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# ------------------------------------------------------------- partitions
# Every slice turns its pin edge to the spine, so the east pair is mirrored.
set spine_west [expr {$margin_x + $slice_width}]
set spine_east [expr {$spine_west + $spine}]
set north_y    [expr {$margin_y + $slice_height + $channel}]
foreach name $slices x [list $margin_x $margin_x $spine_east $spine_east] \
    y [list $margin_y $north_y $north_y $margin_y] orient {R0 R0 MY MY} {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Channels between north and south slices carry wires and straps only, so
# their rows are cut back to the spine before the taps go in.
proc cut_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [dbu $y0] || [$box yMax] > [dbu $y1]} { continue }
    if {[$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1]} { continue }
    set site   [$row getSite]
    set step   [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set pieces {}
    if {[$box xMin] < [dbu $x0]} { lappend pieces [$box xMin] [dbu $x0] }
    if {[$box xMax] > [dbu $x1]} { lappend pieces [dbu $x1] [$box xMax] }
    odb::dbRow_destroy $row
    set index 0
    foreach {start end} $pieces {
      set start [expr {[lindex $origin 0] + int(ceil(double($start - [lindex $origin 0]) / $step)) * $step}]
      set sites [expr {($end - $start) / $step}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $start [lindex $origin 1] $orient HORIZONTAL $sites $step
      }
      incr index
    }
  }
}
set channel_y0 [expr {$margin_y + $slice_height}]
cut_rows $margin_x $channel_y0 $spine_west $north_y
cut_rows $spine_east $channel_y0 [expr {$width - $margin_x}] $north_y

# ----------------------------------------------------------- spine macros
# Two columns either side of the clock trunk, pin edges turned outwards to
# the logic strips that face the slices. The output FIFO stands at the
# south end above the pin logic, each rate buffer beside the cw_data pins
# of its slice.
set ram_master  [[find_macro [lindex $rate_macros 0]] getMaster]
set ram_width   [um [$ram_master getWidth]]
set ram_height  [um [$ram_master getHeight]]
set fifo_height [um [[[find_macro [lindex $fifo_macros 0]] getMaster] getHeight]]
set trunk_gap   [expr {4.0 * $width_step}]
set centre      [expr {$width / 2.0}]
set west_column [expr {$centre - $trunk_gap / 2.0 - $ram_width}]
set east_column [expr {$centre + $trunk_gap / 2.0}]

set pin_logic 0.0
foreach unit {u_pix_rx u_out_tx} {
  foreach inst [unit_insts $unit] {
    set pin_logic [expr {$pin_logic + [master_area [$inst getMaster]]}]
  }
}
set pin_band [snap_up [expr {max(8.0, $pin_logic / $spine / 0.6)}] $row_grid]
set fifo_y   [expr {$margin_y + $pin_band}]

set cw_y 0.0
set cw_count 0
foreach mterm [$slice_master getMTerms] {
  if {![string match cw_data* [$mterm getName]]} { continue }
  set box [$mterm getBBox]
  set cw_y [expr {$cw_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  incr cw_count
}
set cw_y [expr {$cw_y / $cw_count}]
set top_limit [expr {$height - $margin_y - $ram_height}]
set south_ram [expr {max($fifo_y + $fifo_height + $row_grid, $margin_y + $cw_y - $ram_height / 2.0)}]
set north_ram [expr {min($top_limit, $north_y + $cw_y - $ram_height / 2.0)}]
set south_ram [expr {round($south_ram / $row_grid) * $row_grid}]
set north_ram [expr {floor($north_ram / $row_grid) * $row_grid}]

foreach path [concat $fifo_macros $rate_macros] \
    x [list $west_column $east_column $west_column $west_column $east_column $east_column] \
    y [list $fifo_y $fifo_y $south_ram $north_ram $north_ram $south_ram] \
    orient {R0 MY R0 R0 MY MY} {
  place_macro -macro_name [[find_macro $path] getName] -location "$x $y" -orientation $orient
}
puts [format "floorplan: pin band %.2f um, FIFO at %.2f, rate buffers at %.2f and %.2f um" \
  $pin_band $fifo_y $south_ram $north_ram]

# ------------------------------------------------------------------ pins
# All ports on the south edge within the spine, clk at the centre, the
# pixel input with rst_n and the scan inputs to its west, the compressed
# output with the scan outputs to its east.
set west_groups {scan_in scan_en rst_n pix_valid pix_sof pix_eol pix_data pix_ready}
set east_groups {out_ready out_valid out_data scan_out}
set ports [signal_ports]
set west  [ordered_ports $ports $west_groups]
set east  [ordered_ports $ports $east_groups]
check_pin_order $ports [concat $west clk $east]

spread_pins $west [expr {$spine_west + 1.0}] [expr {$centre - 1.0}] south $pin_layer 0.048 0.012
spread_pins clk $centre $centre south $pin_layer 0.048 0.012
spread_pins $east [expr {$centre + 1.0}] [expr {$spine_east - 1.0}] south $pin_layer 0.048 0.012

# ------------------------------------------------------------------ taps
tapcell -distance $tap_spacing -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------- supply grid
# M1 and M2 rails and M5 straps in the spine, an M8 and M9 mesh over the
# whole die for the bumps, and via stacks from M8 down to each slice's M5
# supply pins and to the SRAMs' M4 rails.
# A stack from M5 to M8 leaves an M6 pad as tall as its cut array, and M6
# may be no taller than 640 nm: eight rows at the 78 nm cut pitch make a
# pad of 600 nm (seven pitches, a 32 nm cut and 11 nm of enclosure at each
# end). A full array under the 1.6 um mesh made pads of 1,536 nm.
set stack_rows 8
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name slices -macro -instances $slices
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram_256x64} -halo "$macro_halo $macro_halo"
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
