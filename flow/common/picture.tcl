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

save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
