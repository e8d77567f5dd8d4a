# ===========================================================================
# pre_cts.tcl : padding and the clk_core trunk before the tree
# ===========================================================================

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl
