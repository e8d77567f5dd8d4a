# ===========================================================================
# weathervane_dmx_120.toml : sign-off configuration of the 120 MHz grade
# ===========================================================================

include = ["signoff/weathervane_dmx_120.limits.toml", "signoff/weathervane_dmx.common.toml",
           "signoff/power_sources.toml"]
design  = "design_120.json"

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
# Scan shift runs at 25 MHz in both grades, so both read one shift file.
[[mode]]
name = "func"
sdc  = ["constraints/func_120.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
