# ===========================================================================
# constraints.tcl : constraints of one mode with every value resolved
# ===========================================================================

read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

# The mode's switch and the built tree are set here, so the written file
# needs neither. Port budgets are resolved against the tree's mean arrival.
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEWS_SDC_OUT)
source [file join [file dirname [info script]] port_slack.tcl]
