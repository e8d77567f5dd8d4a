# ===========================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ===========================================================================

# Port budgets count from the mean clock arrival, which only the built tree
# gives, so the constraints are read again before repair.
set ::clock_tree_built 1
set_dont_touch [get_cells spare_*_flop]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The tap cells take delay cells at their inputs, so they are freed again
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_tap_* [$inst getName]]} { $inst setDoNotTouch 0 }
}

# Trees below the taps to one latency. The flow's wire values read the
# trees up to 0.48 ns late and unevenly, so the balance takes the estimate
# nearest sign-off's extraction where the tools give one, and the repair
# below goes back to the flow's values.
if {[info exists ::env(CLOCK_ESTIMATE_TCL)]} {
  source $::env(CLOCK_ESTIMATE_TCL)
}
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(LAYER_PARASITICS_FILE)

# SRAM read data
source $::env(FLOW_DIR)/sram_outputs.tcl

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
