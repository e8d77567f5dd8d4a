# ===========================================================================
# weathervane_dmx_metal.common.toml : metal-only ECO settings of both grades
# ===========================================================================

# Both grades judge the metal-only layout, made on release 2.1's ECO
# layout, against release 2.2's patched RTL resynthesized.
patience = 3

[files]
synth = "build/metal/synth/weathervane_dmx.v"
def   = "build/metal/flow/6_metal.def"
gds   = "build/metal/flow/weathervane_dmx.gds"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------
# The change is made in the interconnect alone: spare cells take their new
# connections where they stand, so no cell, fill included, is added,
# removed, moved or resized, and the routes stay below met4.
[frozen]
start  = "build/eco/flow/6_eco.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "release 2.2 changes only wires and vias of release 2.1's ECO layout, on met3 and below, so that a revision needs new masks of met3 and below only"

# ---------------------------------------------------------------------------
# ECO figures
# ---------------------------------------------------------------------------
# No cell changes. The change reroutes the two endpoints' old and new D
# nets (4), the shared select (1), the two k code nets (2), the AND-OR's
# inner net (1), the six nets of the buffers that carry the k code across
# the parser (6) and the tie nets of the four clusters whose spares it
# takes (4): 18 nets. The bound leaves room for two blocking nets moved
# on met1 to met3.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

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
committed = "views/metal/*.lef"
built     = "build/metal/views/*.lef"

[[rebuilt]]
committed = "views/metal/*.lib"
built     = "build/metal/views/*.lib"

[[rebuilt]]
committed = "views/metal/*.sdc"
built     = "build/metal/views/*.sdc"

[[rebuilt]]
committed = "views/metal/pin_order.rst"
built     = "build/metal/views/pin_order.rst"

# ---------------------------------------------------------------------------
# Faults of the project's own checks
# ---------------------------------------------------------------------------
# Each damages a file of the ECO layout. The clock and exit reports read
# the parasitics that the ECO views extract, since a fault's copy of the
# project holds no sign-off output.

# A rerouted net that release 2.1 routed on met4, added to the stage's
# change log
[[fault]]
name    = "rerouted_net_above_met3"
build   = "python3 -c \"open('build/metal/flow/metal_changes.log', 'a').write('rerouted_net\\t_0001_\\t\\tm2\\n')\""
command = "make metal-layers-check"
says    = "METAL LAYERS FAIL"
needs   = ["build/eco/flow/6_eco.def", "build/metal/flow/6_metal.def", "build/metal/flow/metal_changes.log"]
release = true

# Status byte 3 bits 3:2 taken from the parser's unlatched k code input,
# and forced to 0 on an invalid frame header. Each patch changes release
# 2.2's RTL patch, and the patched copy is made again.
[[fault]]
name    = "k_code_unlatched"
patch   = "tests/faults/k_code_unlatched.patch"
command = "make metal-bench"
says    = "BENCH FAIL"
release = true

[[fault]]
name    = "k_code_invalid_zero"
patch   = "tests/faults/k_code_invalid_zero.patch"
command = "make metal-bench"
says    = "BENCH FAIL"
release = true

# A spare cell moved by 5 um in the metal GDS, which the mask list must
# fail on with the front-end layers named
[[fault]]
name    = "gds_cell_moved"
build   = "klayout -b -r tests/faults/gds_fault.py -rd source=build/metal/flow/weathervane_dmx.gds -rd target=build/metal/flow/weathervane_dmx.gds -rd layout_def=build/metal/flow/6_metal.def -rd 'instance=spare_*' -rd shift=5"
command = "make mask-list"
says    = "MASK LIST FAIL: front-end layers differ"
needs   = ["build/eco/flow/weathervane_dmx.gds", "build/metal/flow/weathervane_dmx.gds", "build/metal/flow/6_metal.def"]
release = true

# A flop's scan input moved onto another chain's scan_in port
[[fault]]
name    = "scan_input_reconnected"
build   = "python3 tests/faults/layout_fault.py --def build/metal/flow/6_metal.def reconnect-scan-input --chains build/metal/flow/scan_chains.tsv --chain 0 --position 5 --to-chain 1"
command = "make metal-scan-shift"
says    = "SCAN SHIFT FAIL"
needs   = ["build/metal/flow/6_metal.def", "build/metal/flow/scan_chains.tsv"]
release = true

# A delay cell in place of a clk_core tap buffer
[[fault]]
name    = "clock_tap_delay_cell"
build   = "python3 tests/faults/layout_fault.py --def build/metal/flow/6_metal.def swap-master --instance 'clock_tap_north_*' --master sky130_fd_sc_hd__clkdlybuf4s50_1"
command = "mkdir -p build/fault/parasitics && cp build/metal/views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef && cp build/metal/views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && make metal-clock-report METAL_SIGNOFF_OUT=build/fault"
says    = "MISS insertion_clk_core"
needs   = ["build/metal/flow/6_metal.def",
           "build/metal/views/weathervane_dmx_ss_100C_1v60.spef", "build/metal/views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# The capture side of a clk_core to clk_div2 crossing clocked late
[[fault]]
name    = "crossing_pair_apart"
build   = "python3 tests/faults/layout_fault.py --def build/metal/flow/6_metal.def swap-clock-driver --load 'u_ldpc_port.byte_block_end*' --master sky130_fd_sc_hd__clkdlybuf4s50_1 --inverter-master sky130_fd_sc_hd__clkinvlp_2"
command = "mkdir -p build/fault/parasitics && cp build/metal/views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef && cp build/metal/views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && make metal-exit-report METAL_SIGNOFF_OUT=build/fault"
says    = "MISS crossing_skew_clk_core_clk_div2"
needs   = ["build/metal/flow/6_metal.def",
           "build/metal/views/weathervane_dmx_ss_100C_1v60.spef", "build/metal/views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# An LDPC pin placed on the east edge. The ECO places cells in the routed
# layout, so its floorplan check reads the ECO DEF.
[[fault]]
name    = "ldpc_pin_off_west_edge"
build   = "python3 tests/faults/layout_fault.py --def build/metal/flow/6_metal.def move-pin --pin ldpc_valid"
command = "make metal-check-floorplan"
says    = "FAIL pin_sides: ldpc_valid not on the west edge"
needs   = ["build/metal/flow/6_metal.def"]

# Lane 1 loses read credits, which only the two- and three-lane builds
# have. The patch reaches the patched copy, which leaves bank_slice.sv as
# it is.
[[fault]]
patch   = "tests/faults/lost_credit.patch"
command = "make metal-lanes-check"
says    = "BENCH FAIL"
release = true

# A pin missing from the built abstract
[[fault]]
name    = "abstract_pin_dropped"
build   = "python3 tests/faults/views_fault.py build/metal/views/weathervane_dmx.lef tp_ready"
command = "make metal-views-check"
says    = "FAIL layout pin tp_ready is missing from the abstract"
needs   = ["build/metal/views/weathervane_dmx.gds", "build/metal/views/weathervane_dmx.v", "build/metal/views/weathervane_dmx_physical.v",
           "build/metal/views/weathervane_dmx_ss_100C_1v60.spef", "build/metal/views/weathervane_dmx_tt_025C_1v80.spef",
           "build/metal/views/weathervane_dmx_ff_n40C_1v95.spef", "build/metal/flow/weathervane_dmx.gds"]
