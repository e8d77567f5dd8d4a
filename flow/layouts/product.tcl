# ===========================================================================
# product.tcl : floorplan of the full outline
# ===========================================================================

# Three rows of four SRAMs flush with the east core edge, a west strip of
# 398.8 um, a south channel of 238.98 um and a north channel of 866.92 um.

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Role, lower-left corner of the placed box (um), orientation. The north
# row faces its pins south, the middle and south rows north.
set layout_macros {
  B0   418.14 1958.02 R0
  B1  1161.50 1958.02 R0
  B2  1904.86 1958.02 R0
  B3  2648.22 1958.02 R0
  B4   418.14  674.56 MX
  B5  1161.50  674.56 MX
  B6  1904.86  674.56 MX
  B7  2648.22  674.56 MX
  B8   418.14   19.04 MX
  F0  1161.50   19.04 MX
  F1  1904.86   19.04 MX
  F2  2648.22   19.04 MX
}

# Narrowest gap between SRAMs (um)
set layout_min_gap 60.0

# The outline was sized at 55% utilization, judged within 3% either side
set layout_utilization {52.0 58.0}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------
# Soft blockages fill the gaps between SRAMs, so that only buffers go
# there and their mouths stay open for routing
set layout_blockages {
  soft 1101.24 1958.02 1161.50 2374.56
  soft 1844.60 1958.02 1904.86 2374.56
  soft 2587.96 1958.02 2648.22 2374.56
  soft 1101.24  674.56 1161.50 1091.10
  soft 1844.60  674.56 1904.86 1091.10
  soft 2587.96  674.56 2648.22 1091.10
  soft 1101.24   19.04 1161.50  435.58
  soft 1844.60   19.04 1904.86  435.58
  soft 2587.96   19.04 2648.22  435.58
}

# ---------------------------------------------------------------------------
# Standard-cell regions
# ---------------------------------------------------------------------------
# Name and box (um), first match wins
set layout_regions {
  {clock corner}   19.32   19.04  418.14  435.58
  {west strip}     19.32  435.58  418.14 2374.56
  {south channel} 418.14  435.58 3331.32  674.56
  {north channel} 418.14 1091.10 3331.32 1958.02
}

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------
# Name, cell pattern, anchor x and y (um), width (um), growth. The LDPC
# port and writer stand at the LDPC pins, the transport port at its pins
# in the mouth of the south channel, and the clk_core mux at the clock pin.
set layout_fences {
  ldpc_port      {^u_ldpc_port\.}                      19.32  761.60  60 north
  writer         {^u_deinterleaver\.|^u_config_regs\.} 89.32  761.60 300 north
  transport_port {^u_transport_port\.}               3231.32  598.40 100 north
  clock_core     {^u_clock_reset\.u_core_mux\.}         19.32   19.04  30 north
}

# The reset synchronizer in the middle of the north channel, the centre of
# the registers that it clears
set layout_reset {1675.32 1523.20}

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------
# The west tap and the first north trunk cell stand in the middle of the
# west strip. Each spine runs along the middle of its channel with one tap
# about every millimetre: name, cell kind, parent, y, x from and to, and
# the longest distance between taps (um).
set layout_trunk {
  tap_west      {218.73  855.07}
  trunk_north_0 {218.73 1151.10}
}
set layout_spines {
  south buffer   trunk_south    555.07 418.14 3331.32 1000
  north inverter trunk_north_0 1524.56 418.14 3331.32 1000
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every pin as in release 2.2's abstract
set layout_pin_shift {west 0 south 0 east 0}
