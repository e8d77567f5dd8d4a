# ===========================================================================
# tapcell.tcl : well taps and macro keep-outs
# ===========================================================================

# Rows stop 10 um short of every SRAM, which keeps cells off its pin edge
# and leaves the router room to reach the pins.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 10 \
  -halo_width_y 10
