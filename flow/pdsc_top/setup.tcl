# ============================================================================
# setup.tcl : settings of the top level
# ============================================================================

set design        pdsc_top
set signal_layers M2-M7
set pin_layer     M5

# ------------------------------------------------------------- partitions
# The four copies of the placed slice, by their abstract
set slice_dir     $::env(SLICE_DIR)
set slices        {u_slice0 u_slice1 u_slice2 u_slice3}
set block_lefs    [list $slice_dir/pdsc_slice.lef]
foreach corner {SS TT FF} {
  set block_libs($corner) [list $slice_dir/pdsc_slice_$corner.lib]
}

# ---------------------------------------------------------------- macros
set rate_macros   {u_rbuf0/u_ram u_rbuf1/u_ram u_rbuf2/u_ram u_rbuf3/u_ram}
set fifo_macros   {u_out_fifo/u_ram_lo u_out_fifo/u_ram_hi}
set macro_halo    1.0

# ------------------------------------------------------------- supply grid
# M5 straps in the spine; M8 and M9 meshes over the whole die, with the
# pitch of each net's straps. The top's bumps (scripts/bumps.py) stand on
# a grid of 50 um for each net, and M9 is thin (about 0.4 ohm a square),
# so the drop lies mostly in M9 between a bump and the straps it feeds.
# With each net's M9 straps 25 um apart, a 16 um pad fed one strap and the
# top dropped 2.31% on VDD against its 2.0%; at 12.5 um a pad feeds two
# straps of its net and the drop was 1.57% (the sign-off's ir check on a
# layout of each pitch, runs/top_supply.rst). M9 carries no signal, so
# the denser mesh costs no track.
set strap_width   0.216
set strap_pitch   4.320
set m8_width      1.600
set m8_pitch      12.500
set m9_width      1.600
set m9_pitch      12.500

# ------------------------------------------------------------------ repair
# The top's port budgets count from the register nearest the mean arrival.
# Registers near the mean differ by up to 9 ps in reconvergence credit, and
# the one taken moved between the repair and the final reports (7.7 ps met
# in repair, 5.1 ps missed in the final report on scan_out[11]), so the
# top's repair keeps 15 ps in hand.
set eco_setup_margin 15

# ------------------------------------------------------------------- scan
# The slices' chains run straight to their own scan ports, so the top
# stitches only its own registers.
set scan_bits      {32 33 34 35}
set scan_port_side south
set async_inputs   {rst_n}

# ------------------------------------------------------------------ spares
# The spine's functions at their smallest drives, with an XOR2 in every
# other unit and a scan flop where that unit stands near a register of the
# ungated tree, about 1.3 um2 a unit. A late fix changes logic where logic
# is, and the top's registers and logic gates crowd round its
# configuration source and the spine's foot, while the spine's upper half
# is mostly clock tree. With one unit in every cluster, 42 of the 574
# spares stood within 25 um of the configuration source's 24 chain and
# shadow registers, and its rehearsal change, 52 spares, was refused for
# reach (layout of the flow of commit 07911f5). The units now follow the
# registers and logic gates nearest to each cluster after global
# placement, and a cluster without a unit keeps the floor: an inverter, a
# buffer, a NAND2, a NOR2, an AO21 and an OA21. The spares stay within
# 48 um2, under 3% of the top's own cell area.
set spare_area_limit 48.0
set spare_mix_floor {
  INVx1_ASAP7_75t_L    1
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  AO21x1_ASAP7_75t_L   1
  OA21x2_ASAP7_75t_L   1
}
set spare_tie_fanout 32
set spare_mix {
  INVx1_ASAP7_75t_L    3
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  AND2x2_ASAP7_75t_L   1
  AO21x1_ASAP7_75t_L   2
  OA21x2_ASAP7_75t_L   2
}
set spare_mix_alternate {
  XOR2x2_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_L   1
}
