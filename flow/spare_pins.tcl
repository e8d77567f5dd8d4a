# ===========================================================================
# spare_pins.tcl : access points of unused spare outputs
# ===========================================================================

# An access point is a place on an output pin's li1 where an mcon fits,
# on a met1 track crossing where the pin allows it and at the pin's centre
# line where it does not. A via there lands a met1 pad (0.29 um square at
# most), which other metal must clear by the met1 spacing of 0.14 um.
set ::access_cut     170
set ::access_pad     145
set ::access_spacing 140
set ::access_pitch   340
set ::access_offset  170

proc spare_outputs {block} {
  set outputs {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} { lappend outputs $iterm }
    }
  }
  return $outputs
}

# Pin shapes of an instance's terminal on one layer, in block coordinates
proc pin_boxes {iterm layer} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  return $boxes
}

# Track positions in [low, high] at which a cut fits, or the centre
proc cut_positions {low high} {
  set half [expr {$::access_cut / 2}]
  set first [expr {$low + $half}]
  set last  [expr {$high - $half}]
  if {$last < $first} { return {} }
  set position [expr {$::access_offset + int(ceil(double($first - $::access_offset) / $::access_pitch)) * $::access_pitch}]
  set found {}
  for {} {$position <= $last} {incr position $::access_pitch} { lappend found $position }
  if {![llength $found]} { lappend found [expr {($low + $high) / 2}] }
  return $found
}

proc access_points {iterm} {
  set points {}
  foreach box [pin_boxes $iterm li1] {
    lassign $box x0 y0 x1 y1
    foreach x [cut_positions $x0 $x1] {
      foreach y [cut_positions $y0 $y1] {
        if {[lsearch -exact $points [list $x $y]] < 0} { lappend points [list $x $y] }
      }
    }
  }
  return $points
}

# Signal pin shapes on li1 of the instances given, the one of iterm aside
proc other_pin_shapes {iterm instances} {
  set shapes {}
  foreach inst $instances {
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} continue
      lappend shapes {*}[pin_boxes $other li1]
    }
  }
  return $shapes
}

# The point kept free during routing: the one whose via pad stands
# farthest from the li1 of every other pin of the cell and its neighbours,
# so that their own vias still fit, and clear of the supply rails
proc keepout_point {iterm neighbours} {
  set box [[$iterm getInst] getBBox]
  set rail [expr {240 + $::access_spacing + $::access_pad}]
  set shapes [other_pin_shapes $iterm [concat [list [$iterm getInst]] $neighbours]]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set best ""
  foreach point [access_points $iterm] {
    lassign $point x y
    set inside [expr {$y >= [$box yMin] + $rail && $y <= [$box yMax] - $rail}]
    set clearance 10000
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      set dx [expr {max($x0 - $x - $::access_pad, $x - $::access_pad - $x1, 0)}]
      set dy [expr {max($y0 - $y - $::access_pad, $y - $::access_pad - $y1, 0)}]
      set clearance [expr {min($clearance, max($dx, $dy))}]
    }
    set score [list $inside $clearance [expr {-abs($x - $centre_x)}]]
    if {$best eq "" || [lindex $score 0] > [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1]) ||
        ([lrange $score 0 1] eq [lrange $best_score 0 1] && [lindex $score 2] > [lindex $best_score 2])} {
      set best $point
      set best_score $score
    }
  }
  return $best
}
