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
# The cells outside the frozen layout are listed in
# signoff/weathervane_dmx_eco.frozen.toml, which make eco-frozen writes from
# the stage's change log, since the removed gates are known only after the
# stage has run and one file must hold the whole list.
[frozen]
start  = "build/flow/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 2.1 is an ECO on release 2.0's routed layout, which keeps its placement, pins, outline and clock tree; the dead gates of the changed cones are removed, the new setup flops are new sinks of the nearest clk_core leaf, and the spare cells are new cells whose flops also hang on clk_core leaves"

# ---------------------------------------------------------------------------
# ECO figures
# ---------------------------------------------------------------------------
# No start cell may move. The spares are about 2% of the 104,124 instances
# (2,159 cells in 144 clusters), and the change adds 3 flops, 10 gates of
# its cones and 16 repair buffers, so 2,188 cells in all. The bounds leave
# about 5% over that, and room for a few removed or resized gates. The
# clusters' tie nets (288), the clock leaves that the spare flops join, one
# to a leaf (143), and the change's own nets and the start nets that gain
# a load (about 58) come to 489 rerouted nets; the bound leaves about 6%.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 2300

[[goal]]
figure = "cells_removed"
max    = 10

[[goal]]
figure = "cells_resized"
max    = 10

[[goal]]
figure = "nets_rerouted"
max    = 520

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The structure check finds nothing in the spare clusters: their tied
# inputs and unloaded outputs are none of its findings, and an [[allow]]
# entry that matches no finding fails, so none is listed.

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

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
[[rebuilt]]
committed = "views/eco/*.lef"
built     = "build/eco/views/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built     = "build/eco/views/*.lib"

[[rebuilt]]
committed = "views/eco/*.sdc"
built     = "build/eco/views/*.sdc"

[[rebuilt]]
committed = "views/eco/pin_order.rst"
built     = "build/eco/views/pin_order.rst"

# ---------------------------------------------------------------------------
# Faults of the project's own checks
# ---------------------------------------------------------------------------
# Each damages a file of the ECO layout. The clock and exit reports read
# the parasitics that the ECO views extract, since a fault's copy of the
# project holds no sign-off output.

# A flop's scan input moved onto another chain's scan_in port
[[fault]]
name    = "scan_input_reconnected"
build   = "python3 tests/faults/layout_fault.py --def build/eco/flow/6_eco.def reconnect-scan-input --chains build/eco/flow/scan_chains.tsv --chain 0 --position 5 --to-chain 1"
command = "make eco-scan-shift"
says    = "SCAN SHIFT FAIL"
needs   = ["build/eco/flow/6_eco.def", "build/eco/flow/scan_chains.tsv"]
release = true

# A delay cell in place of a clk_core tap buffer
[[fault]]
name    = "clock_tap_delay_cell"
build   = "python3 tests/faults/layout_fault.py --def build/eco/flow/6_eco.def swap-master --instance 'clock_tap_north_*' --master sky130_fd_sc_hd__clkdlybuf4s50_1"
command = "mkdir -p build/fault/parasitics && cp build/eco/views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef && cp build/eco/views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && make eco-clock-report ECO_SIGNOFF_OUT=build/fault"
says    = "MISS insertion_clk_core"
needs   = ["build/eco/flow/6_eco.def",
           "build/eco/views/weathervane_dmx_ss_100C_1v60.spef", "build/eco/views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# The capture side of a clk_core to clk_div2 crossing clocked late
[[fault]]
name    = "crossing_pair_apart"
build   = "python3 tests/faults/layout_fault.py --def build/eco/flow/6_eco.def swap-clock-driver --load 'u_ldpc_port.byte_block_end*' --master sky130_fd_sc_hd__clkdlybuf4s50_1 --inverter-master sky130_fd_sc_hd__clkinvlp_2"
command = "mkdir -p build/fault/parasitics && cp build/eco/views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef && cp build/eco/views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && make eco-exit-report ECO_SIGNOFF_OUT=build/fault"
says    = "MISS crossing_skew_clk_core_clk_div2"
needs   = ["build/eco/flow/6_eco.def",
           "build/eco/views/weathervane_dmx_ss_100C_1v60.spef", "build/eco/views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# An LDPC pin placed on the east edge. The ECO places cells in the routed
# layout, so its floorplan check reads the ECO DEF.
[[fault]]
name    = "ldpc_pin_off_west_edge"
build   = "python3 tests/faults/layout_fault.py --def build/eco/flow/6_eco.def move-pin --pin ldpc_valid"
command = "make eco-check-floorplan"
says    = "FAIL pin_sides: ldpc_valid not on the west edge"
needs   = ["build/eco/flow/6_eco.def"]

# Lane 1 loses read credits, which only the two- and three-lane builds
# have. The patch reaches the patched copy, which leaves bank_slice.sv as
# it is.
[[fault]]
patch   = "tests/faults/lost_credit.patch"
command = "make eco-lanes-check"
says    = "BENCH FAIL"
release = true

# A pin missing from the built abstract
[[fault]]
name    = "abstract_pin_dropped"
build   = "python3 tests/faults/views_fault.py build/eco/views/weathervane_dmx.lef tp_ready"
command = "make eco-views-check"
says    = "FAIL layout pin tp_ready is missing from the abstract"
needs   = ["build/eco/views/weathervane_dmx.gds", "build/eco/views/weathervane_dmx.v", "build/eco/views/weathervane_dmx_physical.v",
           "build/eco/views/weathervane_dmx_ss_100C_1v60.spef", "build/eco/views/weathervane_dmx_tt_025C_1v80.spef",
           "build/eco/views/weathervane_dmx_ff_n40C_1v95.spef", "build/eco/flow/weathervane_dmx.gds"]
