# ===========================================================================
# compact_banks.tcl : compact outline with the FIFOs turned
# ===========================================================================

# The nine banks in three rows of three with the product's gaps, the unit
# FIFOs turned in a column at the east edge with their data pins facing a
# channel of 150 um, a west strip of 263.3 um, a south channel of
# 238.98 um and a north channel of 639.06 um.

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Role, lower-left corner of the placed box (um), orientation. The north
# bank row faces its pins south, the middle and south rows north. The
# FIFOs face their data pins west, the upper two their control pins south
# and the lowest one north, so that each gap between them carries the
# control pins of at most two.
set layout_macros {
  B0   282.62 1730.16 R0
  B1  1025.98 1730.16 R0
  B2  1769.34 1730.16 R0
  B3   282.62  674.56 MX
  B4  1025.98  674.56 MX
  B5  1769.34  674.56 MX
  B6   282.62   19.04 MX
  B7  1025.98   19.04 MX
  B8  1769.34   19.04 MX
  F0  2602.44 1468.42 MXR90
  F1  2602.44  743.73 MXR90
  F2  2602.44   19.04 R270
}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------
# Soft blockages in the gaps between banks, as on the product, and between
# the FIFOs, whose gaps carry their control pins and the transport port's
# wires to the east edge
set layout_blockages {
  soft  965.72 1730.16 1025.98 2146.70
  soft 1709.08 1730.16 1769.34 2146.70
  soft  965.72  674.56 1025.98 1091.10
  soft 1709.08  674.56 1769.34 1091.10
  soft  965.72   19.04 1025.98  435.58
  soft 1709.08   19.04 1769.34  435.58
  soft 2602.44  702.14 3018.98  743.73
  soft 2602.44 1426.83 3018.98 1468.42
}

# ---------------------------------------------------------------------------
# Standard-cell regions
# ---------------------------------------------------------------------------
# Name and box (um), first match wins
set layout_regions {
  {clock corner}    19.32   19.04  282.62  435.58
  {west strip}      19.32  435.58  282.62 2151.52
  {south channel}  282.62  435.58 2452.44  674.56
  {north channel}  282.62 1091.10 2452.44 1730.16
  {FIFO channel}  2452.44   19.04 2602.44 2151.52
}

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------
# Name, cell pattern, anchor x and y (um), width (um), growth. The writer
# takes the west strip's width, and the transport port stands in the FIFO
# channel at the gap that leads its wires to its pins.
set layout_fences {
  ldpc_port      {^u_ldpc_port\.}                       19.32  761.60  60 north
  writer         {^u_deinterleaver\.|^u_config_regs\.}  89.32  761.60 180 north
  transport_port {^u_transport_port\.}                2492.44 1433.44 100 north
  clock_core     {^u_clock_reset\.u_core_mux\.}         19.32   19.04  30 north
}

# The reset synchronizer in the middle of the north channel
set layout_reset {1367.58 1408.96}

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------
# Spines: name, cell kind, parent, y, x from and to (um). They run on into
# the FIFO channel.
set layout_trunk {
  tap_west      {150.97  855.07}
  trunk_north_0 {150.97 1151.10}
}
set layout_spines {
  south buffer   trunk_south    555.07 282.62 2602.44
  north inverter trunk_north_0 1410.63 282.62 2602.44
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The west and south pins stand as on the product. The transport pins move
# 836 um north, to the middle of the upper gap between the FIFOs.
set layout_pin_shift {west 0 south 0 east 836}
