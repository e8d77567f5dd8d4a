# ===========================================================================
# layout_figures.tcl : register density by region and trunk length
# ===========================================================================

read_db $::env(FIGURES_ODB)
source $::env(LAYOUT_TCL)

set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# ---------------------------------------------------------------------------
# Rows by region
# ---------------------------------------------------------------------------
# Row area counts only rows that the tap step left, so the SRAM keep-outs
# are out of it. The regions do not overlap.
set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name x0 y0 x1 y1} $layout_regions {
    set x0 [ord::microns_to_dbu $x0]
    set x1 [ord::microns_to_dbu $x1]
    if {$y < [ord::microns_to_dbu $y0] || $y > [ord::microns_to_dbu $y1]} continue
    set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    if {$overlap <= 0} continue
    dict incr row_area $name [expr {$overlap * [$box dy]}]
  }
}

# ---------------------------------------------------------------------------
# Cells and registers by region
# ---------------------------------------------------------------------------
set registers {}
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set where "between SRAMs"
  foreach {name x0 y0 x1 y1} $layout_regions {
    if {$x >= [ord::microns_to_dbu $x0] && $x <= [ord::microns_to_dbu $x1] \
        && $y >= [ord::microns_to_dbu $y0] && $y <= [ord::microns_to_dbu $y1]} {
      set where $name
      break
    }
  }
  dict incr cell_area $where [expr {[$master getWidth] * [$master getHeight]}]
  if {[regexp {__(df|sdf|edf|sedf)} [$master getName]]} {
    dict incr registers $where
  }
}

puts [format "%-16s %9s %9s %8s %12s" region rows_mm2 cells_mm2 density registers/mm2]
foreach name [lsort -unique [concat [dict keys $row_area] [dict keys $cell_area]]] {
  set rows [expr {[dict exists $row_area $name] ? [dict get $row_area $name] / 1e12 : 0.0}]
  set cells [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] / 1e12 : 0.0}]
  set count [expr {[dict exists $registers $name] ? [dict get $registers $name] : 0}]
  puts [format "%-16s %9.3f %9.3f %7.1f%% %12.0f" $name $rows $cells \
    [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}] [expr {$rows > 0 ? $count / $rows : 0.0}]]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# Each trunk net counts from its driver to each load in turn, the way its
# single long wire runs
set trunk 0
foreach net [$block getNets] {
  if {![string match clock_net_* [$net getName]]} continue
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list $x $y]
    }
  }
  if {![llength $driver]} continue
  foreach load $loads {
    set trunk [expr {$trunk + abs([lindex $load 0] - [lindex $driver 0]) + abs([lindex $load 1] - [lindex $driver 1])}]
  }
}
puts [format "trunk %.0f um" [um $trunk]]

# Farthest clk_core register from the clock pin
set pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_x [[$pin getBBox] xCenter]
set pin_y [[$pin getBBox] yCenter]
set farthest 0
foreach inst [$block getInsts] {
  if {![regexp {__(df|sdf)} [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set farthest [expr {max($farthest, abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y))}]
}
puts [format "farthest register %.0f um from the clk_core pin" [um $farthest]]
