# ===========================================================================
# spare_place.tcl : spare clusters fixed at their sites before placement
# ===========================================================================

# The flow sources this file inside a procedure, so the names that the
# procedures below share are declared global.
global block segments orients row_ys row_height site_width taken window
set block [ord::get_db_block]
proc dbu {value} { ord::microns_to_dbu $value }

# ---------------------------------------------------------------------------
# Rows and what already stands in them
# ---------------------------------------------------------------------------
# Only taps and SRAMs are placed at this point. Soft blockages (the gaps
# between SRAMs) stay open, since a cluster is sited there only where the
# placement of the density table put registers.
set row_height 0
set site_width 0
set segments {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend segments $y [list [$box xMin] [$box xMax]]
  dict set orients $y [$row getOrient]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set row_ys [lsort -integer [dict keys $segments]]

set taken {}
proc take {x0 y0 x1 y1} {
  foreach y $::row_ys {
    if {$y + $::row_height <= $y0 || $y >= $y1} continue
    dict lappend ::taken $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The first free position at or after x in row y for a span of width,
# within limit, or -1
proc free_position {y x width limit} {
  set occupied [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  foreach segment [lsort -integer -index 0 [dict get $::segments $y]] {
    lassign $segment start end
    set position [expr {max($x, $start)}]
    set position [expr {$start + (($position - $start + $::site_width - 1) / $::site_width) * $::site_width}]
    while {$position + $width <= min($end, $limit)} {
      set clash ""
      foreach interval $occupied {
        lassign $interval x0 x1
        if {$x0 < $position + $width && $x1 > $position} {
          if {$clash eq "" || $x1 > $clash} { set clash $x1 }
        }
      }
      if {$clash eq ""} { return $position }
      set position [expr {$start + (($clash - $start + $::site_width - 1) / $::site_width) * $::site_width}]
    }
  }
  return -1
}

# ---------------------------------------------------------------------------
# Cluster layout
# ---------------------------------------------------------------------------
# Two rows of about 20 um. The tie cell keeps one free site on either side,
# as the padding rule asks of conb_1 (flow/padding.tcl): it stands between
# spare cells, so no cell of the design can later abut it.
set lower {flop mux2 xor2}
set upper {nand2_0 nor2_0 inv_0 and2 tie buf or2 nor2_1 nand2_1 inv_1 aoi21 oai21}
set window [dbu 60]

# Cells of each row packed from x on, or {} where they do not fit
proc pack {y x kinds cluster} {
  set placed {}
  set cursor $x
  foreach kind $kinds {
    set inst [$::block findInst ${cluster}_$kind]
    if {$inst eq "NULL"} continue
    set width [[$inst getMaster] getWidth]
    set gap [expr {$kind eq "tie" ? $::site_width : 0}]
    set position [free_position $y [expr {$cursor}] [expr {$width + 2 * $gap}] [expr {$x + $::window}]]
    if {$position < 0} { return {} }
    lappend placed [list $inst [expr {$position + $gap}] $width]
    set cursor [expr {$position + $width + 2 * $gap}]
  }
  return $placed
}

# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------
# Each cluster takes the pair of adjacent rows nearest its site where both
# rows fit, centred on the site where the rows allow and shifted along
# them where an SRAM's keep-out or the core edge ends them.
set sites [open $::env(SPARE_SITES)]
gets $sites
set clusters 0
set cells 0
set worst 0
while {[gets $sites line] >= 0} {
  lassign $line cluster x_um y_um
  set x [dbu $x_um]
  set y [dbu $y_um]
  set candidates [lsort -integer -index 0 [lmap row $row_ys {
    list [expr {abs($row + $row_height - $y)}] $row
  }]]
  set best ""
  foreach candidate $candidates {
    set row [lindex $candidate 1]
    set above [expr {$row + $row_height}]
    if {![dict exists $segments $above]} continue
    if {$best ne "" && [lindex $candidate 0] >= [lindex $best 0]} break
    foreach shift {0 -10 10 -20 20 -30 30 -40 40} {
      set start [expr {$x - [dbu 10] + [dbu $shift]}]
      set bottom [pack $row $start $lower $cluster]
      set top [pack $above $start $upper $cluster]
      if {![llength $bottom] || ![llength $top]} continue
      set cost [expr {[lindex $candidate 0] + abs([dbu $shift])}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $bottom $top]
      }
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "spare cluster $cluster finds no free rows near $x_um $y_um"
  }
  lassign $best cost row bottom top
  foreach {y_row items} [list $row $bottom [expr {$row + $row_height}] $top] {
    foreach item $items {
      lassign $item inst position width
      $inst setOrient [dict get $orients $y_row]
      $inst setLocation $position $y_row
      $inst setPlacementStatus FIRM
      take $position $y_row [expr {$position + $width}] [expr {$y_row + 1}]
      incr cells
    }
  }
  set tie [$block findInst ${cluster}_tie]
  set box [$tie getBBox]
  take [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [expr {[$box yMin] + 1}]
  set worst [expr {max($worst, $cost)}]
  incr clusters
}
close $sites

set left 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} { incr left }
}
if {$left} {
  utl::error FLW 972 "$left spare cells have no site"
}
utl::info FLW 973 "$cells spare cells in $clusters clusters fixed, at most\
  [format %.1f [ord::dbu_to_microns $worst]] um from their sites"
