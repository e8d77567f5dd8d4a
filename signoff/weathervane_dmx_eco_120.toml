# ===========================================================================
# weathervane_dmx_eco_120.toml : release 2.1 ECO layout, 120 MHz grade
# ===========================================================================

include = ["signoff/weathervane_dmx_120.limits.toml", "signoff/weathervane_dmx_eco.common.toml",
           "signoff/weathervane_dmx_eco.frozen.toml",
           "signoff/power_sources_eco.toml"]
design  = "eco/design_120.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_120.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
