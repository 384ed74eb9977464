# ============================================================================
# floorplan.tcl : slice outline, macros, pins, taps and supply grid
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- outline
# Rectangle at the starting utilization, with the height and width grown
# together so that four copies, the spine and the channel stay near 2:1.
# The core keeps one row and four sites from the die edge, so that the
# followpin rails stay inside the die.
lassign [netlist_area] cell_area macro_area
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set ram_lef     [[find_macro [lindex $line_macros 0]] getMaster]
set ram_width   [um [$ram_lef getWidth]]
set ram_height  [um [$ram_lef getHeight]]
set core_x      0.216
set core_y      0.270

set k      [expr {$channel_height + $edge_margin - $spine_width / 2.0}]
set height [expr {(-$k + sqrt($k * $k + 8.0 * $core_target)) / 4.0}]
set height [expr {max($height, $ram_height + $band_height)}]
set height [snap_up [expr {$height + 2.0 * $core_y}] $height_step]
set width  [expr {$core_target / ($height - 2.0 * $core_y) + 2.0 * $core_x}]
set width  [snap_up $width $width_step]
set core_area [expr {($width - 2.0 * $core_x) * ($height - 2.0 * $core_y)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, outline %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area "0 0 $width $height" -site $site_name \
  -core_area "$core_x $core_y [expr {$width - $core_x}] [expr {$height - $core_y}]"
source $flow_dir/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# ------------------------------------------------------ line-buffer macros
# Two facing pairs in the west half. Each pair shares one channel that holds
# its word registers and read multiplexers, so only pixel-wide buses cross
# the bands above and below.
set lbuf_area 0.0
foreach inst [unit_insts u_lbuf] {
  set master [$inst getMaster]
  if {![$master isBlock]} { set lbuf_area [expr {$lbuf_area + [master_area $master]}] }
}
set channel_density 0.5
set channel [expr {$lbuf_area / 2.0 / $ram_height / $channel_density + 2.0 * $macro_halo}]
set channel [snap_up [expr {max($channel, 14.0)}] [expr {$width_step / 4.0}]]

# Macro rows sit on the M4 track and row grid, so that every pin is on track
set ram_y [expr {round(($height - $ram_height) / 2.0 / 2.16) * 2.16}]
set ram_x [list $core_x \
  [expr {$core_x + $ram_width + $channel}] \
  [expr {$core_x + 2.0 * $ram_width + $channel}] \
  [expr {$core_x + 3.0 * $ram_width + 2.0 * $channel}]]
foreach name $line_macros x $ram_x orient {MY R0 MY R0} {
  place_macro -macro_name [[find_macro $name] getName] -location "$x $ram_y" -orientation $orient
}
set lbuf_east [expr {$core_x + 4.0 * $ram_width + 2.0 * $channel}]
puts [format "floorplan: channels %.3f um, bands %.2f and %.2f um, line buffers end at x %.2f" \
  $channel $ram_y [expr {$height - $ram_y - $ram_height}] $lbuf_east]

# Channel logic of the line buffers
# Each channel holds the cells that drive or read the pins of its pair. The
# rest of u_lbuf goes free, since tying all of it to the channels choked
# their mouths in global route.
foreach pair {{0 1} {2 3}} x [list [expr {$core_x + $ram_width}] [expr {$core_x + 3.0 * $ram_width + $channel}]] {
  set name   lbuf_channel[lindex $pair 0]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [dbu [expr {$x + $macro_halo}]] [dbu $ram_y] \
    [dbu [expr {$x + $channel - $macro_halo}]] [dbu [expr {$ram_y + $ram_height}]]
  set group   [odb::dbGroup_create $region $name]
  set members [dict create]
  foreach index $pair {
    foreach iterm [[find_macro [lindex $line_macros $index]] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} { continue }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock]} { dict set members [$inst getName] $inst }
      }
    }
  }
  dict for {- inst} $members { $group addInst $inst }
  puts "floorplan: [dict size $members] cells in $name"
}

# ------------------------------------------------------------------ pins
# Every signal pin faces the spine (east in R0), in data-flow order from
# south to north, with clk at the middle of the edge. The pixel lanes and
# scan ports come up the spine from the south pin field, the rate buffer
# stands beside the north half.
set south_groups {scan_in scan_out scan_en rst_n px_valid px_sof px_eol px_data px_ready cfg_in_valid cfg_in_data}
set north_groups {cfg_out_valid cfg_out_data rb_level cw_valid cw_data}

set ports [signal_ports]
set south [ordered_ports $ports $south_groups]
set north [ordered_ports $ports $north_groups]
check_pin_order $ports [concat $south clk $north]

set corner 2.0
set middle [expr {$height / 2.0}]
spread_pins $south $corner [expr {$middle - 1.0}] east $pin_layer 0.048 0.012
spread_pins clk $middle $middle east $pin_layer 0.048 0.012
spread_pins $north [expr {$middle + 1.0}] [expr {$height - $corner}] east $pin_layer 0.048 0.012

# --------------------------------------------------------- history macro
# A trial placement shows where ich settles between the pixel input and
# the rate loop, and the macro stands beside that spot with its pin edge
# turned towards the ich registers. West of the pairs it would close a
# band, so there it stands back to back with u_ram3 instead.
global_placement -skip_io -density 0.70
lassign [unit_centre u_ich] ich_x ich_y
set history   [find_macro $history_macro]
set rf_width  [um [[$history getMaster] getWidth]]
set rf_height [um [[$history getMaster] getHeight]]
set interface 20.0
if {$ich_x < $lbuf_east + $channel} {
  set rf_x      [expr {ceil($lbuf_east / 0.054) * 0.054}]
  set rf_orient MY
  set rf_y_low  $ram_y
  set rf_y_high [expr {$ram_y + $ram_height - $rf_height}]
} else {
  set rf_x      [expr {min($ich_x - $rf_width / 2.0, $width - $interface - $rf_width)}]
  set rf_y_low  0.0
  set rf_y_high [expr {$height - $rf_height}]
  set rf_x      [expr {round($rf_x / 0.054) * 0.054}]
  set rf_orient [expr {$ich_x < $rf_x + $rf_width / 2.0 ? "R0" : "MY"}]
}
set rf_y [expr {min(max($ich_y - $rf_height / 2.0, $rf_y_low), $rf_y_high)}]
set rf_y [expr {round($rf_y / 2.16) * 2.16}]
place_macro -macro_name [$history getName] -location "$rf_x $rf_y" -orientation $rf_orient
puts [format "floorplan: ich registers centre at %.1f %.1f, history macro at %.2f %.2f %s" \
  $ich_x $ich_y $rf_x $rf_y $rf_orient]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { $inst setPlacementStatus NONE }
}

# ------------------------------------------------------------------ taps
tapcell -distance $tap_spacing -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------- supply grid
# M1 and M2 rails under the rows, M5 straps over the whole block, which are
# also the supply pins for the top. The macros' M4 rails join the straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo "$macro_halo $macro_halo"
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
