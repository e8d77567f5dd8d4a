# ===========================================================================
# spare_protect.tcl : spare cells kept through every repair step
# ===========================================================================

# The spare cells have no load, so dead logic removal, buffer removal and
# tie fanout repair would each take them out. dont_touch is set before the
# first of these and is kept in the database from then on.
set spares [get_cells spare_*]
if {![llength $spares]} {
  utl::error FLW 975 "the netlist holds no spare cell"
}
set_dont_touch $spares
set_dont_touch [get_nets spare_*]
utl::info FLW 976 "[llength $spares] spare cells and their tie nets are dont_touch"
