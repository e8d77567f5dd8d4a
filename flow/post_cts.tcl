# ===========================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ===========================================================================

# Port budgets count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Output hold against the forwarded clocks is near zero at ff before
# repair, so the layout asks for 0.3 ns more than the port budget. Sign-off
# reads the budget itself.
set_output_delay -clock ldpc_clk -min -0.3 [get_ports ldpc_ready]
set_output_delay -clock tp_clk   -min -0.3 [get_ports {tp_data[*] tp_valid tp_start tp_type[*] tp_service[*]}]

# Trees below the taps to one latency
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl

# SRAM read data and scan paths out of the dividers
source $::env(FLOW_DIR)/sram_outputs.tcl
source $::env(FLOW_DIR)/divider_scan.tcl

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
