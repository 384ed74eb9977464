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
set strap_width   0.216
set strap_pitch   4.320
set mesh_width    1.600
set mesh_pitch    25.000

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
# A unit of the mix holds the top's most used functions at their smallest
# drives. Of its logic gates in the layout of the flow of 0f375b2, spares
# left out, 1,699 were INVx1, 1,467 AND2x2, 336 AO32x1, 313 NOR2x1, 296
# OAI22x1, 128 OA22x2, 55 AO21x1 and 38 NAND2x1: the and-or and or-and
# gates with two terms serve the top's selects. The unit takes one each of AO32, OAI22
# and OA22, which with a shared select make a two-way choice in one gate
# (the configuration source's rehearsal change took two or three AO21,
# OA21 and NOR2 for each such choice of its 16 bits), and one AO21 and one
# NAND2. An XOR2 comes with every other unit, and a scan flop where that
# unit stands near a register of the ungated tree, about 1.14 um2 a unit.
# The units follow the registers and logic gates: the same change needed
# 81 spares within 25 um of 24 registers at the spine's west edge, where
# the grid's three clusters held 42 of the 571. On that layout 8 of the
# 37 clusters were the nearest to half of the top's registers and logic
# gates, and 2 to none of them, since the spine's upper half is mostly
# clock tree. A cluster without a unit keeps the floor: an inverter, a
# buffer, a NAND2, a NOR2, an AO21 and an OA22. The spares stay within
# 48 um2, 2.9% of release 1.1's 1,681 um2 of the top's own cells and under
# 3% of this layout's, which lost hold buffers since.
set spare_area_limit 48.0
set spare_mix_floor {
  INVx1_ASAP7_75t_L    1
  BUFx2_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  AO21x1_ASAP7_75t_L   1
  OA22x2_ASAP7_75t_L   1
}
set spare_tie_fanout 32
set spare_mix {
  INVx1_ASAP7_75t_L    3
  BUFx2_ASAP7_75t_L    1
  AND2x2_ASAP7_75t_L   2
  NOR2x1_ASAP7_75t_L   2
  NAND2x1_ASAP7_75t_L  1
  AO21x1_ASAP7_75t_L   1
  AO32x1_ASAP7_75t_L   1
  OAI22x1_ASAP7_75t_L  1
  OA22x2_ASAP7_75t_L   1
}
set spare_mix_alternate {
  XOR2x2_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_L   1
}
