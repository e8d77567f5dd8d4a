# ===========================================================================
# weathervane_dmx.common.toml : sign-off settings shared by grades and layouts
# ===========================================================================

# Both grades of a layout judge the same netlist and layout, which the flow
# closes at 120 MHz. The including file names the layout in [vars]: layout
# (make's LAYOUT), flow and views (its build folders) and kept_views (its
# committed views). Every layout is made from the product's netlist.
patience = 3

[files]
synth = "build/flow/spares/weathervane_dmx.v"
def   = "$flow/6_final.def"
gds   = "$flow/weathervane_dmx.gds"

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
committed = "$kept_views/*.lef"
built     = "$views/*.lef"

[[rebuilt]]
committed = "$kept_views/*.lib"
built     = "$views/*.lib"

[[rebuilt]]
committed = "$kept_views/*.sdc"
built     = "$views/*.sdc"

[[rebuilt]]
committed = "$kept_views/pin_order.rst"
built     = "$views/pin_order.rst"

# ---------------------------------------------------------------------------
# Faults of the project's own checks
# ---------------------------------------------------------------------------
# The clock and exit reports read parasitics that the views extract, since
# a fault's copy of the project holds no sign-off output. Each fault finds
# its target in the layout by role and sizes it from that layout, and the
# figures below are the product's.

# A flop's scan input moved onto another chain's scan_in port
[[fault]]
name    = "scan_input_reconnected"
build   = "python3 tests/faults/layout_fault.py --def $flow/6_final.def reconnect-scan-input --chains $flow/reports/sky130hd/weathervane_dmx/base/scan_chains.tsv --chain 0 --position 5 --to-chain 1"
command = "make scan-shift LAYOUT=$layout"
says    = "SCAN SHIFT FAIL"
needs   = ["$flow/results/sky130hd/weathervane_dmx/base/6_final.odb", "$flow/6_final.def",
           "$flow/reports/sky130hd/weathervane_dmx/base/scan_chains.tsv"]
release = true

# A delay cell in place of the first buffer tap of the north spine, which
# leads to the latest trees. The north taps on inverted spine nets are
# inverters. On the product the tap is clock_tap_north_1, and the latest
# clk_core register moves to 5.08 ns with the late derate at ss, 0.58 ns
# over the limit.
[[fault]]
name    = "clock_tap_delay_cell"
build   = "python3 tests/faults/layout_fault.py --def $flow/6_final.def swap-master --instance 'clock_tap_north_*' --kind buffer --master sky130_fd_sc_hd__clkdlybuf4s50_1"
command = "mkdir -p build/fault/parasitics && cp $views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef && cp $views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && make clock-report LAYOUT=$layout SIGNOFF_OUT=build/fault"
says    = "MISS insertion_clk_core"
needs   = ["$flow/results/sky130hd/weathervane_dmx/base/6_final.odb", "$flow/6_final.def",
           "$views/weathervane_dmx_ss_100C_1v60.spef", "$views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# A load on the clk_core root net at ss, the net of the clock mux that the
# clk_core port drives. Its size comes from two clock report sessions on
# the layout, without a load and with a probe load, so that the latest
# clk_core register lands at about 4.375 ns without derate and only the
# derated figure fails. A fixed load would pass a shorter tree. On the
# product 0.248 pF puts it at 4.373 ns, 4.591 ns derated, in func mode.
[[fault]]
name    = "clock_root_derated_late"
build   = "mkdir -p build/fault/parasitics && python3 tests/faults/root_cap.py --layout $layout --def $flow/6_final.def --spef $views/weathervane_dmx_ss_100C_1v60.spef --out build/fault/parasitics/ss_100C_1v60.spef --work build/fault/root_cap"
command = "mkdir -p build/fault/parasitics && cp $views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && { [ -f build/fault/parasitics/ss_100C_1v60.spef ] || cp $views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef; } && make clock-report LAYOUT=$layout SIGNOFF_OUT=build/fault CHECK_CORNERS=ss_100C_1v60"
says    = "MISS insertion_clk_core"
needs   = ["$flow/results/sky130hd/weathervane_dmx/base/6_final.odb", "$flow/6_final.def",
           "$views/weathervane_dmx_ss_100C_1v60.spef", "$views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# The clk_div2 side of the clk_core to clk_div2 crossings clocked late: the
# root buffers or inverters of the clk_div2 tree, which its clock gate
# drives, become the weakest of their kind. A weak inverter on one leaf
# moved that leaf by 0.2 ns alone on release 3.0. On the product the root
# is one inverter, and the crossing skew at ss becomes 0.95 ns, 0.25 ns
# over the limit. On the compact derivative the same swap gave 0.50 ns, so
# a load at the gate's output, sized from the layout's own exit report,
# takes the skew to 0.85 ns wherever the swap alone falls short.
[[fault]]
name    = "crossing_pair_apart"
build   = "python3 tests/faults/layout_fault.py --def $flow/6_final.def swap-tree-root --source u_clock_reset.u_div2_gate.u_cell/GCLK --buffer-master sky130_fd_sc_hd__clkbuf_1 --inverter-master sky130_fd_sc_hd__clkinv_1 && mkdir -p build/fault/parasitics && python3 tests/faults/crossing_cap.py --layout $layout --def $flow/6_final.def --spef $views/weathervane_dmx_ss_100C_1v60.spef --out build/fault/parasitics/ss_100C_1v60.spef --work build/fault/crossing_cap --source u_clock_reset.u_div2_gate.u_cell/GCLK"
command = "mkdir -p build/fault/parasitics && cp $views/weathervane_dmx_ff_n40C_1v95.spef build/fault/parasitics/ff_n40C_1v95.spef && { [ -f build/fault/parasitics/ss_100C_1v60.spef ] || cp $views/weathervane_dmx_ss_100C_1v60.spef build/fault/parasitics/ss_100C_1v60.spef; } && make exit-report LAYOUT=$layout SIGNOFF_OUT=build/fault"
says    = "MISS crossing_skew_clk_core_clk_div2"
needs   = ["$flow/results/sky130hd/weathervane_dmx/base/6_final.odb", "$flow/6_final.def",
           "$views/weathervane_dmx_ss_100C_1v60.spef", "$views/weathervane_dmx_ff_n40C_1v95.spef"]
release = true

# One spare cluster taken out of the final layout: of the clusters that are
# the only one within 150 um of some register, the one whose loss leaves a
# register farthest from the next. On the product that is spare_100, which
# leaves a register 273.4 um from the nearest cluster, 123.4 um over the
# limit.
[[fault]]
name    = "spare_cluster_removed"
build   = "python3 tests/faults/layout_fault.py --def $flow/6_final.def remove-cluster --within 150 --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"
command = "make spare-report LAYOUT=$layout"
says    = "MISS spare_reach"
needs   = ["$flow/6_final.def"]
release = true

# A met1 stripe of the ground net laid over the first unused spare
# inverter, which takes every access point of its output
[[fault]]
name    = "spare_output_covered"
build   = "python3 tests/faults/layout_fault.py --def $flow/6_final.def cover-spare --kind inv"
command = "make spare-report LAYOUT=$layout"
says    = "MISS spare_access"
needs   = ["$flow/6_final.def"]
release = true

# An LDPC pin placed on the east edge
[[fault]]
name    = "ldpc_pin_off_west_edge"
build   = "python3 tests/faults/layout_fault.py --def $flow/3_place.def move-pin --pin ldpc_valid"
command = "make -o place check-floorplan LAYOUT=$layout"
says    = "FAIL pin_sides: ldpc_valid not on the west edge"
needs   = ["$flow/3_place.def"]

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
build   = "python3 tests/faults/views_fault.py $views/weathervane_dmx.lef tp_ready"
command = "make views-check LAYOUT=$layout"
says    = "FAIL layout pin tp_ready is missing from the abstract"
needs   = ["$views/weathervane_dmx.gds", "$views/weathervane_dmx.v", "$views/weathervane_dmx_physical.v",
           "$views/weathervane_dmx_ss_100C_1v60.spef", "$views/weathervane_dmx_tt_025C_1v80.spef",
           "$views/weathervane_dmx_ff_n40C_1v95.spef", "$flow/weathervane_dmx.gds"]
