# ===========================================================================
# shift.sdc : scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock cells
# ---------------------------------------------------------------------------
set core_mux u_clock_reset.u_core_mux.u_cell

# ---------------------------------------------------------------------------
# scan_clk
# ---------------------------------------------------------------------------
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------
# In shift scan_en opens the divided-clock gates, so both forwarded clocks
# carry scan_clk under their functional names.
create_generated_clock -name ldpc_clk -source [get_pins $core_mux/X] -divide_by 1 [get_ports ldpc_clk]
create_generated_clock -name tp_clk   -source [get_pins $core_mux/X] -divide_by 1 [get_ports tp_clk]
set_clock_uncertainty -setup 1.200 [get_clocks {ldpc_clk tp_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {ldpc_clk tp_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shift: the clock mux selects scan_clk and the resets are held off
set_case_analysis 1 [get_ports test_mode]

# Scan shift: every scan flop takes its scan input and every clock gate
# is open
set_case_analysis 1 [get_ports scan_en]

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
# LDPC and transport ports, against their forwarded clocks at the pins
# ---------------------------------------------------------------------------
set ldpc_inputs [get_ports {ldpc_data[*] ldpc_valid ldpc_erasure ldpc_block_end ldpc_ptype}]
set_input_delay  -clock ldpc_clk -max 12.0 $ldpc_inputs
set_input_delay  -clock ldpc_clk -min 0.0  $ldpc_inputs
set_output_delay -clock ldpc_clk -max 12.0 [get_ports ldpc_ready]
set_output_delay -clock ldpc_clk -min 0.0  [get_ports ldpc_ready]

set tp_outputs [get_ports {tp_data[*] tp_valid tp_start tp_type[*] tp_service[*]}]
set_output_delay -clock tp_clk -max 12.0 $tp_outputs
set_output_delay -clock tp_clk -min 0.0  $tp_outputs
set_input_delay  -clock tp_clk -max 12.0 [get_ports tp_ready]
set_input_delay  -clock tp_clk -min 0.0  [get_ports tp_ready]

# ---------------------------------------------------------------------------
# Scan and reset pins, against scan_clk at its mean arrival
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set_input_delay  {*}$scan -max 12.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0  [get_ports {scan_out[*]}]

# rst_n is asynchronous to scan_clk and enters through the reset
# synchronizer, so its path is bounded to one scan_clk period and not timed
# for hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
