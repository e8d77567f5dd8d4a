# Weathervane-DMX sign-off limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 176000                  # ceiling: twice the planned 88,000

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# Functional clocks: 108 MHz and its divided clocks, 3% setup uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.278]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.556]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 37.036
uncertainty_ns = [0.05, 1.111]

# Forwarded clocks
[[timing.clock]]
name = "ldpc_clk"
modes = ["func"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.556]

[[timing.clock]]
name = "tp_clk"
modes = ["func"]
period_ns = 37.036
uncertainty_ns = [0.05, 1.111]

# Forwarded clocks in scan shift carry scan_clk
[[timing.clock]]
name = ["ldpc_clk", "tp_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan clock
[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# LDPC port, relative to ldpc_clk at its pin
[[timing.port]]
name = "ldpc_*"
modes = ["func"]
input_ns = [1.0, 8.5]
output_ns = [0.0, 8.5]
against = "pin"

# Transport port, relative to tp_clk at its pin
[[timing.port]]
name = "tp_*"
modes = ["func"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
against = "pin"

# Every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Throughput
[[goal]]
figure = "bench_ready_low_cycles"
max = 20000

[[goal]]
figure = "bench_row_cycles"
max = 256

# Outline fixed at RTL freeze: 55% utilization of the placed area at freeze
# (standard cells, taps and the twelve SRAMs), 1.4:1, as a die of
# 3,351.0 x 2,393.6 um. The bounds allow the row and site rounding only.
[[goal]]
figure = "die_area_um2"
min = 8000000
max = 8040000

# Workload power from release 3.1, at tt on the locked workload: release
# 3.0's 183.2 mW less 15% of the 87.2 mW that was taken then for the
# standard cells. The figure also counts the SRAM view's own clock energy,
# so the specification holds the standard cells to a bar of their own.
[[goal]]
figure = "power_mw"
max = 170.0
