# ===========================================================================
# weathervane_dmx_eco.toml : release 2.1 ECO layout, 108 MHz grade
# ===========================================================================

include = ["signoff/weathervane_dmx.limits.toml", "signoff/weathervane_dmx_eco.common.toml",
           "signoff/weathervane_dmx_eco.frozen.toml",
           "signoff/power_sources_eco.toml"]
design  = "eco/design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
