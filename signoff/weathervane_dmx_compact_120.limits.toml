# Weathervane-DMX compact derivative sign-off limits, 120 MHz grade,
# from the specification
# The same netlist, pins and pin order as the full outline, in a smaller
# die of the same 1.4:1 shape. Every other limit is that grade's own.
# The port budgets are the neighbouring blocks' own timing at the pins,
# so they keep the 108 MHz figures.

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

# 8 mW at 108 MHz, scaled with the clock
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.9

# Functional clocks: 120 MHz and its divided clocks, 3% setup uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

# Forwarded clocks
[[timing.clock]]
name = "ldpc_clk"
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "tp_clk"
modes = ["func"]
period_ns = 33.333
uncertainty_ns = [0.05, 1.0]

# Forwarded clocks in scan shift carry scan_clk
[[timing.clock]]
name = ["ldpc_clk", "tp_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan clock, unchanged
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

# Throughput, in clk_core cycles as at 108 MHz
[[goal]]
figure = "bench_ready_low_cycles"
max = 20000

[[goal]]
figure = "bench_row_cycles"
max = 256

# Compact outline: 1.4:1, about 3,040 x 2,171 um at most, so that release
# 3.1's placed area of about 4.43 mm2 (standard cells, taps, spares and
# the twelve SRAMs) fills about 69% of the core or more, against 55% at
# RTL freeze on the full outline
[[goal]]
figure = "die_area_um2"
max = 6600000

# Workload power from release 3.1, at tt on the locked workload: release
# 3.0's 203.6 mW less 15% of the 96.8 mW that was taken then for the
# standard cells. The figure also counts the SRAM view's own clock energy,
# so the specification holds the standard cells to a bar of their own.
[[goal]]
figure = "power_mw"
max = 189.0
