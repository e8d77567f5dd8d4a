# ===========================================================================
# weathervane_dmx_metal.toml : release 2.2 metal-only layout, 108 MHz grade
# ===========================================================================

include = ["signoff/weathervane_dmx.limits.toml", "signoff/weathervane_dmx_metal.common.toml",
           "signoff/power_sources_metal.toml"]
design  = "eco/metal_design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
