# ===========================================================================
# weathervane_dmx_eco.common.toml : ECO settings shared by both grades
# ===========================================================================

# Both grades judge the ECO layout, made on release 2.0's routed database,
# against the patched RTL resynthesized.
patience = 3

[files]
synth = "build/eco/synth/weathervane_dmx.v"
def   = "build/eco/flow/6_eco.def"
gds   = "build/eco/flow/weathervane_dmx.gds"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------
[frozen]
start  = "build/flow/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.1 is an ECO on release 2.0's routed layout, which keeps its placement, pins, outline and clock tree"

# ---------------------------------------------------------------------------
# SRAM
# ---------------------------------------------------------------------------
# The layout was made with a copy of the kit's LEF whose input pins carry
# antenna gate areas.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits slew on these pins to 0.04 ns, the end of its own tables, which no kit cell drives; the constraints' 1.5 ns holds there"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, clock gate test enables and chains are added in layout, after synthesis"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and is released through the two-stage reset synchronizer on clk_core"
