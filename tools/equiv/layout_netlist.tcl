# ===========================================================================
# layout_netlist.tcl : logic netlist of a layout database
# ===========================================================================

# Tap, fill, decap and diode cells carry no logic. write_verilog keeps any
# listed cell whose output drives a net.
read_db $::env(NETLIST_FROM)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(NETLIST_TO)
