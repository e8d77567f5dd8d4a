# ===========================================================================
# pre_cts.tcl : padding and the clk_core trunk before the tree
# ===========================================================================

source $::env(FLOW_DIR)/padding.tcl

# Spare flops are sinks like any register, and the tree cannot move the
# clock pin of a dont_touch cell. post_cts.tcl protects them again.
unset_dont_touch [get_cells spare_*_flop]

source $::env(FLOW_DIR)/clock_trunk.tcl
