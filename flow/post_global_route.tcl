# ===========================================================================
# post_global_route.tcl : antenna and electrical repair on the global routes
# ===========================================================================

# A ratio margin of 30% leaves room for the detailed routes, which differ
# from the guides. Diodes go in before detailed routing, so that every later
# route already sees them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Diodes and antenna repeaters load nets that repair had already closed,
# so slew and capacitance are repaired again here, 20% inside the limits.
# test_mode is held by case analysis, under which its net has no slew and
# its wires across the die stay unrepaired, so the case is lifted for this
# repair alone.
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
