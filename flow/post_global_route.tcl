# ===========================================================================
# post_global_route.tcl : antenna and electrical repair on the global routes
# ===========================================================================

# A ratio margin of 30% leaves room for the detailed routes, which differ
# from the guides. Diodes go in before detailed routing, so that every later
# route already sees them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Diodes and antenna repeaters load nets that repair had already closed,
# and long static nets leave routing just over the slew limit. Slew and
# capacitance are repaired again here, 20% inside the limits.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
