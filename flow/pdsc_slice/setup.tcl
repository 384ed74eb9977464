# ============================================================================
# setup.tcl : settings of the slice partition
# ============================================================================

set design        pdsc_slice
set signal_layers M2-M5

# Clock nets keep to M4 and M5, the layer that the tree stage estimates
# them on. Routed on M2 to M5 with the signals, the slice's leaves came out
# up to 35 ps later than the tree stage had them, and unevenly.
set clock_layers  M4-M5
set pin_layer     M4

# ------------------------------------------------------------------ repair
# Setup kept in hand by the repair on the routes. With the spare clusters
# the 5 ps of release 1.1 left 5.8 ps in the flow's own report, and the
# sign-off reads about 4 ps more.
set eco_setup_margin 8
# Macro inputs under this hold at FF ahead of the routed repair get a
# delay cell in their channel (macro_hold.tcl), the smallest of the list
# that brings them to the target while their setup at SS keeps
# macro_hold_setup in hand. Read ahead of the repair, with its SRAM clock
# uncertainty, 12 ps padded 210 inputs of the line buffers' SRAMs.
set macro_hold_target 12.0
set macro_hold_setup  60.0
set macro_hold_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ---------------------------------------------------------------- macros
set line_macros   {u_lbuf/u_ram0 u_lbuf/u_ram1 u_lbuf/u_ram2 u_lbuf/u_ram3}
set history_macro u_ich/u_ram
set macro_halo    1.0
set block_lefs    {}
array set block_libs {SS {} TT {} FF {}}

# ------------------------------------------------------------- supply grid
set strap_width   0.216
set strap_pitch   4.320

# ------------------------------------------------------------------- scan
# The slice's rst_n is a synchronous input, so no register here is a
# synchronizer's first stage.
set scan_bits      {0 1 2 3 4 5 6 7}
set scan_port_side east
set async_inputs   {}

# ------------------------------------------------------------------ spares
# The slice's most used functions at the drives it uses most, two scan
# flops a cluster, about 5.5 um2 a cluster.
set spare_mix {
  INVx1_ASAP7_75t_L    8
  INVx2_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    4
  NAND2x1_ASAP7_75t_L  3
  NOR2x1_ASAP7_75t_L   3
  AND2x2_ASAP7_75t_L   3
  OR2x2_ASAP7_75t_L    3
  AND3x1_ASAP7_75t_L   1
  OR3x1_ASAP7_75t_L    1
  AO21x1_ASAP7_75t_L   3
  OA21x2_ASAP7_75t_L   3
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   2
  AO32x1_ASAP7_75t_L   3
  AO221x1_ASAP7_75t_L  1
  OA211x2_ASAP7_75t_L  1
  XOR2x2_ASAP7_75t_L   2
  XNOR2x1_ASAP7_75t_L  2
  MAJx2_ASAP7_75t_L    1
  SDFHx1_ASAP7_75t_L   2
}
