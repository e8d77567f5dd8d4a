# ===========================================================================
# check_constraints.tcl : written constraints read back with the netlist
# ===========================================================================

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST_PHYSICAL)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)

# Nothing of the writing session may reach this one
array unset ::env SIGNOFF_MODE
unset -nocomplain ::clock_tree_built
read_sdc $::env(VIEWS_SDC_OUT)

source [file join [file dirname [info script]] port_slack.tcl]
