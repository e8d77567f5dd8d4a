# ===========================================================================
# func_120.sdc : functional mode constraints, 120 MHz grade
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock cells
# ---------------------------------------------------------------------------
set div2_gate u_clock_reset.u_div2_gate.u_cell
set div4_gate u_clock_reset.u_div4_gate.u_cell

# ---------------------------------------------------------------------------
# clk_core
# ---------------------------------------------------------------------------
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.250 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]

# ---------------------------------------------------------------------------
# clk_div2 and clk_div4
# ---------------------------------------------------------------------------
# Each divided clock is clk_core passed by a clock gate on every second or
# fourth edge, so it is high for one clk_core high phase. The timer takes
# the generated clock in place of clk_core past the gate, and the stop on
# each gate's loads states it for any reader. A stop on the gate output
# itself would also cut the generated clock's own source latency.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} [get_pins $div2_gate/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} [get_pins $div4_gate/GCLK]
foreach gate [list $div2_gate $div4_gate] {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] -filter "direction == input"]
  # clk_core stops here, because the gate passes only the divided clock's edges
  set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] $loads
}
set_clock_uncertainty -setup 0.500 [get_clocks clk_div2]
set_clock_uncertainty -hold  0.050 [get_clocks clk_div2]
set_clock_uncertainty -setup 1.000 [get_clocks clk_div4]
set_clock_uncertainty -hold  0.050 [get_clocks clk_div4]

# Crossings between the three take the capture clock's uncertainty
set setup_uncertainty {clk_core 0.250 clk_div2 0.500 clk_div4 1.000}
foreach launch {clk_core clk_div2 clk_div4} {
  foreach capture {clk_core clk_div2 clk_div4} {
    if {$launch eq $capture} continue
    set_clock_uncertainty -setup [dict get $setup_uncertainty $capture] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold  0.050                                  -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------
create_generated_clock -name ldpc_clk -source [get_pins $div2_gate/GCLK] -master_clock clk_div2 -divide_by 1 [get_ports ldpc_clk]
create_generated_clock -name tp_clk   -source [get_pins $div4_gate/GCLK] -master_clock clk_div4 -divide_by 1 [get_ports tp_clk]
set_clock_uncertainty -setup 0.500 [get_clocks ldpc_clk]
set_clock_uncertainty -hold  0.050 [get_clocks ldpc_clk]
set_clock_uncertainty -setup 1.000 [get_clocks tp_clk]
set_clock_uncertainty -hold  0.050 [get_clocks tp_clk]

# ---------------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode: the clock mux passes clk_core
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their data inputs and the clock gates
# follow their enables
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ---------------------------------------------------------------------------
# Electrical
# ---------------------------------------------------------------------------
set_max_transition 1.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------------------
# LDPC port, against ldpc_clk at its pin
# ---------------------------------------------------------------------------
set ldpc_inputs [get_ports {ldpc_data[*] ldpc_valid ldpc_erasure ldpc_block_end ldpc_ptype}]
set_input_delay  -clock ldpc_clk -max 8.5 $ldpc_inputs
set_input_delay  -clock ldpc_clk -min 1.0 $ldpc_inputs
set_output_delay -clock ldpc_clk -max 8.5 [get_ports ldpc_ready]
set_output_delay -clock ldpc_clk -min 0.0 [get_ports ldpc_ready]

# ---------------------------------------------------------------------------
# Transport port, against tp_clk at its pin
# ---------------------------------------------------------------------------
set tp_outputs [get_ports {tp_data[*] tp_valid tp_start tp_type[*] tp_service[*]}]
set_output_delay -clock tp_clk -max 15.0 $tp_outputs
set_output_delay -clock tp_clk -min 0.0  $tp_outputs
set_input_delay  -clock tp_clk -max 15.0 [get_ports tp_ready]
set_input_delay  -clock tp_clk -min 0.0  [get_ports tp_ready]

# ---------------------------------------------------------------------------
# Scan and reset pins, against clk_core at its mean arrival
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay  {*}$core -max 2.500 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$core -min 0.0   [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core -max 2.500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0   [get_ports {scan_out[*]}]

# rst_n is asynchronous to clk_core and enters through the reset
# synchronizer, so its path is bounded to one clk_core period and not timed
# for hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
