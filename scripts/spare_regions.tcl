# ===========================================================================
# spare_regions.tcl : standard-cell regions of the floorplan
# ===========================================================================

# The layout names its channels and strips. A bank slice is the box of its
# own registers, widened by 20 um. region_setup takes the slice registers
# as a dict of bank to points.
proc region_setup {block slices} {
  source $::env(LAYOUT_TCL)
  set ::region_boxes {}
  foreach {name x0 y0 x1 y1} $layout_regions {
    lappend ::region_boxes $name [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }

  set margin [ord::microns_to_dbu 20]
  set ::region_slices {}
  dict for {bank points} $slices {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    lappend ::region_slices "bank slice B$bank" \
      [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  }
}

proc region {x y} {
  foreach {name x0 y0 x1 y1} $::region_slices {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
  }
  foreach {name x0 y0 x1 y1} $::region_boxes {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
  }
  return "between SRAMs"
}
