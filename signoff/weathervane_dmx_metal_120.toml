# ===========================================================================
# weathervane_dmx_metal_120.toml : release 2.2 metal-only layout, 120 MHz grade
# ===========================================================================

include = ["signoff/weathervane_dmx_120.limits.toml", "signoff/weathervane_dmx_metal.common.toml",
           "signoff/power_sources_metal.toml"]
design  = "eco/metal_design_120.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func_120.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
