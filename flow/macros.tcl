# ===========================================================================
# macros.tcl : SRAMs at the places of the layout's table
# ===========================================================================

set block [ord::get_db_block]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# ---------------------------------------------------------------------------
# Frame banks and unit FIFOs by name
# ---------------------------------------------------------------------------
set place_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {gen_bank\[(\d+)\]} $name -> number]} {
    dict set place_of B$number $inst
  } elseif {[regexp {gen_fifo\[(\d+)\]} $name -> number]} {
    dict set place_of F$number $inst
  } else {
    utl::error FLW 901 "SRAM $name is neither a frame bank nor a unit FIFO"
  }
}
if {[dict size $place_of] != 12} {
  utl::error FLW 902 "expected 12 SRAMs, found [dict size $place_of]"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Each SRAM at its place in the layout's table
source $::env(LAYOUT_TCL)
foreach {role x y orientation} $layout_macros {
  if {![dict exists $place_of $role]} {
    utl::error FLW 904 "the layout places $role, which the netlist lacks"
  }
  set inst [dict get $place_of $role]
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "[$inst getName] ($role) at $x $y $orientation"
  dict unset place_of $role
}
if {[dict size $place_of]} {
  utl::error FLW 905 "the layout leaves [dict keys $place_of] unplaced"
}
