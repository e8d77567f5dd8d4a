# ===========================================================================
# weathervane_dmx_eco.frozen.toml : cells outside the ECO's frozen layout
# ===========================================================================

# Written by hand before the ECO stage's first run, so the removed gates
# are not listed yet. make eco-frozen (scripts/eco_frozen.py) writes this
# file again from the stage's change log, eco_changes.log.

[frozen]
except = [
  # Spare cells, new cells whose flops hang on clk_core leaves
  "spare_*",
  # Flops of the new setup mark, new sinks of the nearest clock leaf
  "u_config_regs.next_new*",
  "u_deinterleaver.frame_new*",
  "u_parser.status_new*",
  # Dead gates of the changed cones, removed by the stage (not listed yet)
]
