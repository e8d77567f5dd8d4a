# ===========================================================================
# floorplan.tcl : channel blockages and unit fences
# ===========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [ord::microns_to_dbu 2.72]
set halo  [ord::microns_to_dbu 10]

# ---------------------------------------------------------------------------
# Gaps between SRAMs
# ---------------------------------------------------------------------------
# The placer fills the gaps between SRAMs with logic, and global routing
# then overflows at their mouths. Soft blockages leave them to buffers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach left $macros {
  set box [$left getBBox]
  set nearest {}
  foreach right $macros {
    set other [$right getBBox]
    if {[$other yMin] != [$box yMin] || [$other xMin] <= [$box xMin]} continue
    if {$nearest eq {} || [$other xMin] < [[$nearest getBBox] xMin]} {
      set nearest $right
    }
  }
  if {$nearest eq {}} continue
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [[$nearest getBBox] xMin] [$box yMax]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------
# A fence holds the cells whose names match, at half density. It is given
# its width, and grows from its anchor edge (north or south) by whole rows.
proc fence {name pattern x y width grows {extra {}}} {
  set block [ord::get_db_block]
  set members {}
  set area 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] || $inst in $extra} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $members]} {
    utl::error FLW 911 "fence $name holds no cell"
  }
  set row [ord::microns_to_dbu 2.72]
  set height [expr {max(4, int(ceil(2.0 * $area / $width / $row))) * $row}]
  if {$grows eq "south"} {
    set y [expr {$y - $height}]
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x $y [expr {$x + $width}] [expr {$y + $height}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 912 [format "fence %s: %d cells in %.0f x %.0f um at %.0f %.0f" $name [llength $members] \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc pin_y {name} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set y [[$pin getBBox] yCenter]
  return [expr {$y - $y % [ord::microns_to_dbu 2.72]}]
}

# Bank slices at the pin corner of their bank, along the data pins. The
# north row faces its pins south, the others north.
set pin_field [ord::microns_to_dbu 540]
foreach inst $macros {
  if {![regexp {gen_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    fence slice_$bank "^gen_bank\\\[$bank\\\]\\.u_slice\\." [$box xMin] [expr {[$box yMin] - $halo}] $pin_field south
  } else {
    fence slice_$bank "^gen_bank\\\[$bank\\\]\\.u_slice\\." [$box xMin] [expr {[$box yMax] + $halo}] $pin_field north
  }
}

# The LDPC port at its pins, and the writer beside them in the west strip
set ldpc_y [pin_y ldpc_clk]
set port_width [ord::microns_to_dbu 60]
fence ldpc_port {^u_ldpc_port\.} [$core xMin] $ldpc_y $port_width north
set writer_x [expr {[$core xMin] + $port_width + $halo}]
fence writer {^u_deinterleaver\.|^u_config_regs\.} $writer_x $ldpc_y [ord::microns_to_dbu 300] north

# The transport port at the east edge, in the mouth of the south channel
set tp_y [pin_y tp_clk]
set tp_width [ord::microns_to_dbu 100]
fence transport_port {^u_transport_port\.} [expr {[$core xMax] - $tp_width}] $tp_y $tp_width north

# The clk_core mux at the clock pin
fence clock_core {^u_clock_reset\.u_core_mux\.} [$core xMin] [$core yMin] [ord::microns_to_dbu 30] north

# The reset synchronizer stands in the middle of the north channel, the
# centre of the registers that it clears. From the southwest corner its
# release took 30 buffers to the far registers and missed recovery by 2 ns.
set north_row [lindex [lsort -integer [lmap inst $macros {[$inst getBBox] yMin}]] end]
set middle_top 0
foreach inst $macros {
  set top [[$inst getBBox] yMax]
  if {$top < $north_row && $top > $middle_top} { set middle_top $top }
}
set centre_y [expr {($north_row + $middle_top) / 2}]
set centre_y [expr {$centre_y - $centre_y % $row}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# The gate that holds the reset off in test mode goes with the
# synchronizer, or the test_mode pin would pull it to the corner.
set gates {}
set queue {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.u_reset_sync\.stage_2} [string map {\\ {}} [$inst getName]]]} {
    lappend queue [[$inst findITerm Q] getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
    lappend gates $inst
  }
}
fence reset {^u_clock_reset\.u_reset_sync\.} $centre_x $centre_y [ord::microns_to_dbu 30] north $gates
