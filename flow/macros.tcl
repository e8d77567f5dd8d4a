# ===========================================================================
# macros.tcl : SRAM rows at the east core edge
# ===========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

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
# Rows
# ---------------------------------------------------------------------------
set master [[ord::get_db] findMaster $sram_master]
set width  [$master getWidth]
set height [$master getHeight]
set gap    [ord::microns_to_dbu 60.26]
set site   [ord::microns_to_dbu 0.46]
set row    [ord::microns_to_dbu 2.72]

# The north row stands flush with the north core edge and the south row with
# the south one, which leaves no row under 14 um for taps to miss. The core
# edges are chosen so that both top edges lie 0.8 um above a multiple of
# 6.9 um, where sky130hd macro columns route.
set north_y [expr {[$core yMax] - $height}]
set south_y [$core yMin]

# The middle row sits one south channel above the south row, moved to the
# nearest row boundary whose top edge keeps the same 6.9 um rule.
set grid   [ord::microns_to_dbu 6.9]
set offset [ord::microns_to_dbu 0.8]
set wanted [expr {$south_y + $height + [ord::microns_to_dbu $::env(SOUTH_CHANNEL)]}]
set middle_y 0
set best -1
for {set step -6} {$step <= 6} {incr step} {
  set y [expr {$wanted + $step * $row - (($wanted - [$core yMin]) % $row)}]
  set miss [expr {($y + $height - $offset) % $grid}]
  set miss [expr {min($miss, $grid - $miss)}]
  if {$best < 0 || $miss < $best} {
    set best $miss
    set middle_y $y
  }
}

# Four columns, flush with the east core edge
set columns {}
for {set column 3} {$column >= 0} {incr column -1} {
  lappend columns [expr {[$core xMax] - (4 - $column) * $width - (3 - $column) * $gap}]
}
set columns [lsort -integer $columns]

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# North row R0 with pins facing south, middle and south rows MX with pins
# facing north, so that three rows of pin corners face the two channels.
set rows [list \
  [list $north_y R0 {B0 B1 B2 B3}] \
  [list $middle_y MX {B4 B5 B6 B7}] \
  [list $south_y MX {B8 F0 F1 F2}]]

foreach entry $rows {
  lassign $entry y orientation names
  foreach name $names x $columns {
    set inst [dict get $place_of $name]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 903 "[$inst getName] ($name) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orientation"
  }
}
