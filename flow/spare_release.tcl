# ===========================================================================
# spare_release.tcl : spare output keep-outs removed after routing
# ===========================================================================

# Every met1 obstruction that lies on a spare cell is one of the keep-outs
# of flow/spare_access.tcl. No other obstruction is touched.
set block  [ord::get_db_block]
set bucket [ord::microns_to_dbu 20]
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend spares "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "met1"} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_spare 0
  foreach dx {-1 0} {
    foreach dy {-1 0} {
      set key "[expr {$x / $bucket + $dx}] [expr {$y / $bucket + $dy}]"
      if {![dict exists $spares $key]} continue
      foreach cell [dict get $spares $key] {
        lassign $cell x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on_spare 1 }
      }
    }
  }
  if {$on_spare} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 979 "$removed spare output keep-outs removed"
