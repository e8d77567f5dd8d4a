# ===========================================================================
# weathervane_dmx.common.toml : sign-off settings shared by both grades
# ===========================================================================

# Both grades judge the same netlist and layout, which the flow closes at
# 120 MHz.
patience = 3

[files]
synth = "build/flow/spares/weathervane_dmx.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/weathervane_dmx.gds"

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
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

[[rebuilt]]
committed = "views/pin_order.rst"
built     = "build/views/pin_order.rst"

# ---------------------------------------------------------------------------
# Faults of the project's own checks
# ---------------------------------------------------------------------------
# The clock and exit reports read parasitics that the views extract, since
# a fault's copy of the project holds no sign-off output.

# A flop's scan input moved onto another chain's scan_in port
[[fault]]
name    = "scan_input_reconnected"
build   = "python3 tests/faults/layout_fault.py --def build/flow/6_final.def reconnect-scan-input --chains build/flow/reports/sky130hd/weathervane_dmx/base/scan_chains.tsv --chain 0 --position 5 --to-chain 1"
command = "make scan-shift"
says    = "SCAN SHIFT FAIL"
needs   = ["build/flow/results/sky130hd/weathervane_dmx/base/6_final.odb", "build/flow/6_final.def",
           "build/flow/reports/sky130hd/weathervane_dmx/base/scan_chains.tsv"]
release = true

# A delay cell in place of a clk_core tap buffer. The north taps on
# inverted spine nets are inverters, so the buffer tap is named.
[[fault]]
name    = "clock_tap_delay_cell"
build   = "python3 tests/faults/layout_fault.py --def build/flow/6_final.def swap-master --instance clock_tap_north_1 --master sky130_fd_sc_hd__clkdlybuf4s50_1"
command = "mkdir -p build/fault/parasitics && cp build/views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef && cp build/views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && make clock-report SIGNOFF_OUT=build/fault"
says    = "MISS insertion_clk_core"
needs   = ["build/flow/results/sky130hd/weathervane_dmx/base/6_final.odb", "build/flow/6_final.def",
           "build/views/weathervane_dmx_ss_100C_1v60.spef", "build/views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# 0.26 pF more on the clk_core root net at ss, which puts the latest clk_core
# register of release 3.1 at 4.41 ns without derate and 4.63 ns with the
# late derate, so that only the derated figure fails
[[fault]]
name    = "clock_root_derated_late"
build   = "mkdir -p build/fault/parasitics && python3 tests/faults/spef_fault.py --spef build/views/weathervane_dmx_ss_100C_1v60.spef --out build/fault/parasitics/ss_100C_1v60.spef add-cap --driver u_clock_reset.u_core_mux.u_cell/X --pf 0.26"
command = "mkdir -p build/fault/parasitics && cp build/views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && { [ -f build/fault/parasitics/ss_100C_1v60.spef ] || cp build/views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef; } && make clock-report SIGNOFF_OUT=build/fault CHECK_CORNERS=ss_100C_1v60"
says    = "MISS insertion_clk_core"
needs   = ["build/flow/results/sky130hd/weathervane_dmx/base/6_final.odb", "build/flow/6_final.def",
           "build/views/weathervane_dmx_ss_100C_1v60.spef", "build/views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# The clk_div2 side of the clk_core to clk_div2 crossings clocked late: the
# root inverter of the clk_div2 tree becomes the weakest clock inverter,
# which puts the tree 0.95 ns later at ss. A weak inverter on one leaf
# moved that leaf by 0.2 ns alone on release 3.0.
[[fault]]
name    = "crossing_pair_apart"
build   = "python3 tests/faults/layout_fault.py --def build/flow/6_final.def swap-master --instance clkbuf_0_net762 --master sky130_fd_sc_hd__clkinv_1"
command = "mkdir -p build/fault/parasitics && cp build/views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef && cp build/views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && make exit-report SIGNOFF_OUT=build/fault"
says    = "MISS crossing_skew_clk_core_clk_div2"
needs   = ["build/flow/results/sky130hd/weathervane_dmx/base/6_final.odb", "build/flow/6_final.def",
           "build/views/weathervane_dmx_ss_100C_1v60.spef", "build/views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# One spare cluster taken out of the final layout
[[fault]]
name    = "spare_cluster_removed"
build   = "python3 tests/faults/layout_fault.py --def build/flow/6_final.def remove-cluster --cluster spare_070"
command = "make spare-report"
says    = "MISS spare_reach"
needs   = ["build/flow/6_final.def"]
release = true

# A met1 stripe of the ground net laid over one spare inverter, which
# takes every access point of its output
[[fault]]
name    = "spare_output_covered"
build   = "python3 tests/faults/layout_fault.py --def build/flow/6_final.def cover-spare --instance spare_070_inv_0"
command = "make spare-report"
says    = "MISS spare_access"
needs   = ["build/flow/6_final.def"]
release = true

# An LDPC pin placed on the east edge
[[fault]]
name    = "ldpc_pin_off_west_edge"
build   = "python3 tests/faults/layout_fault.py --def build/flow/3_place.def move-pin --pin ldpc_valid"
command = "make -o place check-floorplan"
says    = "FAIL pin_sides: ldpc_valid not on the west edge"
needs   = ["build/flow/3_place.def"]

# Status byte 3 bits 3:2 taken from the parser's unlatched k code input,
# and forced to 0 on an invalid frame header. These are the k code's only
# guard in the draw, since no drawn mutant lies in the status word.
[[fault]]
name    = "k_code_unlatched"
patch   = "tests/faults/k_code_unlatched.patch"
command = "make bench"
says    = "BENCH FAIL"
release = true

[[fault]]
name    = "k_code_invalid_zero"
patch   = "tests/faults/k_code_invalid_zero.patch"
command = "make bench"
says    = "BENCH FAIL"
release = true

# Lane 1 loses read credits, which only the two- and three-lane builds have
[[fault]]
patch   = "tests/faults/lost_credit.patch"
command = "make lanes-check"
says    = "BENCH FAIL"
release = true

# A pin missing from the built abstract
[[fault]]
name    = "abstract_pin_dropped"
build   = "python3 tests/faults/views_fault.py build/views/weathervane_dmx.lef tp_ready"
command = "make views-check"
says    = "FAIL layout pin tp_ready is missing from the abstract"
needs   = ["build/views/weathervane_dmx.gds", "build/views/weathervane_dmx.v", "build/views/weathervane_dmx_physical.v",
           "build/views/weathervane_dmx_ss_100C_1v60.spef", "build/views/weathervane_dmx_tt_025C_1v80.spef",
           "build/views/weathervane_dmx_ff_n40C_1v95.spef", "build/flow/weathervane_dmx.gds"]
