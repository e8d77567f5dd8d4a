# ===========================================================================
# wire_rc.tcl : wire parasitics for estimates before routing
# ===========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's setting prices every signal wire as met1, which suits a small
# block. Here nets run for millimetres and the router takes them up to met3
# and above, so estimates average met2 and met3.
set_wire_rc -signal -layers {met2 met3}
