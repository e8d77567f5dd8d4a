# ===========================================================================
# floorplan.tcl : channel blockages and unit fences
# ===========================================================================

set block [ord::get_db_block]
set halo  [ord::microns_to_dbu 10]

source $::env(LAYOUT_TCL)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ---------------------------------------------------------------------------
# Gaps between SRAMs
# ---------------------------------------------------------------------------
# The placer fills the gaps between SRAMs with logic, and global routing
# then overflows at their mouths. Soft blockages leave them to buffers.
foreach {kind x0 y0 x1 y1} $layout_blockages {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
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
  foreach other [$block getRegions] {
    foreach box [$other getBoundaries] {
      if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
        utl::error FLW 913 "fence $name overlaps fence [$other getName]"
      }
    }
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

# LDPC port, writer, transport port and clk_core mux at the layout's places
foreach {name pattern x y width grows} $layout_fences {
  fence $name $pattern [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] [ord::microns_to_dbu $width] $grows
}

# The reset synchronizer stands in the middle of the north channel, the
# centre of the registers that it clears. From the southwest corner its
# release took 30 buffers to the far registers and missed recovery by 2 ns.
lassign $layout_reset centre_x centre_y
set centre_x [ord::microns_to_dbu $centre_x]
set centre_y [ord::microns_to_dbu $centre_y]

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
