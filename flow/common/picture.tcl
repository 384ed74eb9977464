# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach ram {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} { read_lef $platform_dir/lef/$ram.lef }
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(DEF)

set options {}
if {[info exists ::env(SPINE)]} {
  # Close-up of the spine, between the west and the east slices
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set west  [[$block findInst u_slice0] getBBox]
  set east  [[$block findInst u_slice3] getBBox]
  set die   [$block getDieArea]
  lappend options -area [list [expr {[$west xMax] / double($scale) - 5.0}] 0.0 \
    [expr {[$east xMin] / double($scale) + 5.0}] [expr {[$die yMax] / double($scale)}]]
}
save_image -width $::env(WIDTH) {*}$options \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
