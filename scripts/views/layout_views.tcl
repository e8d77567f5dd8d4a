# ===========================================================================
# layout_views.tcl : netlists and abstract of the final layout
# ===========================================================================

read_db $::env(VIEWS_ODB)

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# Physical-only masters, from their name patterns
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $::env(VIEWS_PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
        break
      }
    }
  }
}
if {![llength $physical]} {
  error "no master matches the physical-only cells $::env(VIEWS_PHYSICAL_CELLS)"
}

write_verilog $::env(VIEWS_NETLIST_PHYSICAL)
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Shapes are kept as drawn within 10 um of the outline, where the chip's
# wires reach the pins, and each layer is closed inside that band. A full
# abstract of the routed metal runs to 26 MB.
write_abstract_lef -edge_detail 10 $::env(VIEWS_LEF)
