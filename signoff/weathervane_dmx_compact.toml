# ===========================================================================
# weathervane_dmx_compact.toml : sign-off of the compact 108 MHz grade
# ===========================================================================

include = ["signoff/weathervane_dmx_compact.limits.toml", "signoff/weathervane_dmx.common.toml",
           "signoff/power_sources_compact.toml"]
design  = "design.json"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
[vars]
layout     = "compact"
flow       = "build/flow_compact"
views      = "build/views_compact"
kept_views = "views/compact"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
