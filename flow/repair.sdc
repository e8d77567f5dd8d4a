# ===========================================================================
# repair.sdc : layout flow constraints for timing repair
# ===========================================================================

# The shipped functional constraints of the 120 MHz grade, at which the
# layout is closed
source [file join $::env(FLOW_DIR) .. constraints func_120.sdc]

# ---------------------------------------------------------------------------
# Scan shift paths
# ---------------------------------------------------------------------------
# scan_en is freed, so that hold repair also sees the scan paths from flop
# to flop, which shift mode times at the same corners.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Output hold margin
# ---------------------------------------------------------------------------
# Output hold against the forwarded clocks is near zero at ff before
# repair, so the layout asks for 0.3 ns more than the port budget.
set_output_delay -clock ldpc_clk -min -0.3 [get_ports ldpc_ready]
set_output_delay -clock tp_clk   -min -0.3 [get_ports {tp_data[*] tp_valid tp_start tp_type[*] tp_service[*]}]
