# ===========================================================================
# spare_regions.tcl : standard-cell regions of the floorplan
# ===========================================================================

# Channels and the west strip lie between the SRAM rows. A bank slice is
# the box of its own registers, widened by 20 um. region_setup takes the
# slice registers as a dict of bank to points.
proc region_setup {block slices} {
  set ::region_bottoms {}
  set ::region_tops {}
  set ::region_strip_east [[$block getCoreArea] xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::region_bottoms [$box yMin]
    lappend ::region_tops [$box yMax]
    set ::region_strip_east [expr {min($::region_strip_east, [$box xMin])}]
  }
  set ::region_bottoms [lsort -integer -unique $::region_bottoms]
  set ::region_tops    [lsort -integer -unique $::region_tops]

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
  if {$x < $::region_strip_east} {
    return [expr {$y < [lindex $::region_tops 0] ? "clock corner" : "west strip"}]
  }
  if {$y >= [lindex $::region_tops 0] && $y <= [lindex $::region_bottoms 1]} { return "south channel" }
  if {$y >= [lindex $::region_tops 1] && $y <= [lindex $::region_bottoms 2]} { return "north channel" }
  return "between SRAMs"
}
