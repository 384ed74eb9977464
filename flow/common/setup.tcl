# ============================================================================
# setup.tcl : kit, libraries and floorplan plan of both levels
# ============================================================================

set flow_dir     [file dirname [file dirname [file normalize [info script]]]]
set level        $::env(LEVEL)
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- kit views
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [list \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]
set sram_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram_256x64.lib \
  $lib_dir/fakeregfile_128x64.lib]

# Cell libraries of one corner (SS, TT or FF), LVT first
# Registers, clock gates and clock buffers come from LVT alone, as in
# synthesis, so the SLVT sequential library stays out.
proc corner_libs {corner} {
  global lib_dir
  set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
  foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $libs
}

# ------------------------------------------------------------ cell choices
set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_L
set tap_spacing 25
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* DHL* DLL*}
set scan_gate_master AND2x2_ASAP7_75t_L
set scan_buffer_master BUFx2_ASAP7_75t_L

# ------------------------------------------------------------ spare cells
# Clusters on a square grid, so that no point of the rows lies more than
# spare_reach from one; the mix of each level comes with its settings.
set spare_pitch         26.0
set spare_reach         20.0
set spare_cluster_width 6.0
set spare_tie_master    TIELOx1_ASAP7_75t_L
set spare_tie_fanout    16
set spare_mix_alternate {}
set spare_area_limit    0
set spare_mix_floor     {}
set spare_flop_reach    10.0
set spare_flop_stand_in {AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L}

# ------------------------------------------------------- floorplan plan
# Shared by both levels, since the slice outline is sized so that the top
# comes out near 2:1.
set utilization    0.63
set band_height    32.0
set spine_width    80.0
set channel_height 12.0
set edge_margin    5.0

# Slack that the repair on the routed database keeps in hand, in ps. Its
# own estimate read hold 2.8 ps better than the full extraction after it,
# with scan_en free, so hold keeps more.
set eco_setup_margin 5
set eco_hold_margin  8

# The SRAMs have typical views only, and their write data read about 4 ps
# less hold at sign-off than in the flow's own reports, at FF. The repair
# counts 3 ps more clock uncertainty at their clock pins than the
# constraints' 8 ps.
set sram_hold_uncertainty 11
set top_aspect     2.0

# Partition widths step by the least common multiple of the M1, M3, M5 and
# M7 pitches and the site width, so that MY copies keep every vertical
# track and site column.
set width_step  1.728
set height_step 0.540

source $flow_dir/$level/setup.tcl

# ------------------------------------------------------------ hold cells
# A mirrored HB2xp67 abutting an FAx1 merges their M1 over a V0, which the
# kit's deck flags (V0.M1.AUX.3), so hold cells keep a site clear each side.
proc pad_hold_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match HB* [$master getName]]} { lappend masters [$master getName] }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
}
