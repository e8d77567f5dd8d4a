# ===========================================================================
# weathervane_dmx_compact_120.toml : sign-off of the compact 120 MHz grade
# ===========================================================================

include = ["signoff/weathervane_dmx_compact_120.limits.toml", "signoff/weathervane_dmx.common.toml",
           "signoff/power_sources_compact.toml"]
design  = "design_120.json"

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
# Scan shift runs at 25 MHz in both grades, so both read one shift file.
[[mode]]
name = "func"
sdc  = ["constraints/func_120.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
