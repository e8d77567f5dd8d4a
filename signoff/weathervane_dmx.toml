# ===========================================================================
# weathervane_dmx.toml : sign-off configuration of the 108 MHz grade
# ===========================================================================

include = ["signoff/weathervane_dmx.limits.toml", "signoff/weathervane_dmx.common.toml",
           "signoff/power_sources.toml"]
design  = "design.json"

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
[vars]
layout     = "product"
flow       = "build/flow"
views      = "build/views"
kept_views = "views"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
