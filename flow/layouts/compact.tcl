# ===========================================================================
# compact.tcl : floorplan of the compact derivative
# ===========================================================================

# The product's three rows of four SRAMs in the compact outline. The first
# gap widens to 80.26 um, since release 3.1's crossings fill the product's
# 60.26 um to 78% on met4 between B4 and B5. The other two narrow to 20 um,
# which leaves no rows between the keep-outs and 1.2 and 1.7 times the
# 16.4 and 12.0 um that their crossings need. The west strip narrows to 147 um, and the
# south channel to 162.82 um, which widens the north channel to 715.22 um.

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Role, lower-left corner of the placed box (um), orientation. The north
# row faces its pins south, the middle and south rows north.
set layout_macros {
  B0   166.32 1730.16 R0
  B1   929.68 1730.16 R0
  B2  1632.78 1730.16 R0
  B3  2335.88 1730.16 R0
  B4   166.32  598.40 MX
  B5   929.68  598.40 MX
  B6  1632.78  598.40 MX
  B7  2335.88  598.40 MX
  B8   166.32   19.04 MX
  F0   929.68   19.04 MX
  F1  1632.78   19.04 MX
  F2  2335.88   19.04 MX
}

# About 4.43 mm2 placed on a 6.40 mm2 core is 69%, judged from 66 to 74%
set layout_utilization {66.0 74.0}

# ---------------------------------------------------------------------------
# Blockages
# ---------------------------------------------------------------------------
set layout_blockages {
  soft  849.42 1730.16  929.68 2146.70
  soft 1612.78 1730.16 1632.78 2146.70
  soft 2315.88 1730.16 2335.88 2146.70
  soft  849.42  598.40  929.68 1014.94
  soft 1612.78  598.40 1632.78 1014.94
  soft 2315.88  598.40 2335.88 1014.94
  soft  849.42   19.04  929.68  435.58
  soft 1612.78   19.04 1632.78  435.58
  soft 2315.88   19.04 2335.88  435.58
}

# ---------------------------------------------------------------------------
# Standard-cell regions
# ---------------------------------------------------------------------------
set layout_regions {
  {clock corner}   19.32   19.04  166.32  435.58
  {west strip}     19.32  435.58  166.32 2151.52
  {south channel} 166.32  435.58 3018.98  598.40
  {north channel} 166.32 1014.94 3018.98 1730.16
}

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------
# The writer and configuration unit stand at the west end of the north
# channel, north of B4's slice. In the west strip their writes to the banks
# crossed it north and south and overflowed it at global routing.
set layout_fences {
  ldpc_port      {^u_ldpc_port\.}                       19.32  761.60  60 north
  writer         {^u_deinterleaver\.|^u_config_regs\.} 176.64 1066.24 300 north
  transport_port {^u_transport_port\.}                2918.98  470.56 100 north
  clock_core     {^u_clock_reset\.u_core_mux\.}         19.32   19.04  30 north
}
set layout_reset {1519.38 1370.88}

# ---------------------------------------------------------------------------
# Clock trunk
# ---------------------------------------------------------------------------
# The north spine takes four taps, because with three the key equation
# array's gate copy at the east tap drove 972 registers across 640 um, and
# its tree took 1.32 ns below the gate against 1.0 ns in the budget
set layout_trunk {
  tap_west      {92.82  816.99}
  trunk_north_0 {92.82 1074.94}
}
set layout_spines {
  south buffer   trunk_south    516.99 166.32 3018.98 1000
  north inverter trunk_north_0 1372.55 166.32 3018.98  750
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The transport pins move 94 um south, into the mouth of the narrower
# south channel, and the scan pins 210 um west, over the clock corner's
# rows, since B8 now covers their old places
set layout_pin_shift {west 0 south -210 east -94}
