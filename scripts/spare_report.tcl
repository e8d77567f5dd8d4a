# ===========================================================================
# spare_report.tcl : spare cell clusters and their reach
# ===========================================================================

set reach_limit 150.0
set layout $::env(SPARE_DEF)

foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Registers and spares
# ---------------------------------------------------------------------------
# Spare names are spare_CLUSTER_KIND, with an index after the kind where a
# cluster holds more than one
# A spare is used once its output drives a net, which no spare's does
# when it is placed
proc spare_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [[$term getNet] getName]
    }
  }
  return ""
}

set registers {}
set used {}
set slices {}
set clusters {}
set kinds {}
set cells 0
set spare_area 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(fill|tapvpwrvgnd)_} [$master getName]]} continue
  incr cells
  lassign [centre $inst] x y
  if {[regexp {^(spare_\d+)_([a-z0-9]+)(_\d+)?$} $name -> cluster kind]} {
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
    if {$kind ne "tie" && [spare_output $inst] ne ""} {
      lappend used [list $name $kind [spare_output $inst]]
      continue
    }
    dict lappend kinds $kind [list $x $y]
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]} continue
  lappend registers [list $name $x $y]
  if {[regexp {^gen_bank\\?\[(\d+)\\?\]\.u_slice\.} $name -> bank]} {
    dict lappend slices $bank [list $x $y]
  }
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Channels and the west strip lie between the SRAM rows. A bank slice is
# the box of its own registers, widened by 20 um.
set row_bottoms {}
set row_tops {}
set strip_east [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend row_bottoms [$box yMin]
  lappend row_tops [$box yMax]
  set strip_east [expr {min($strip_east, [$box xMin])}]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
set row_tops    [lsort -integer -unique $row_tops]

set margin [ord::microns_to_dbu 20]
set slice_boxes {}
dict for {bank points} $slices {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  lappend slice_boxes "bank slice B$bank" \
    [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
}

proc region {x y} {
  foreach {name x0 y0 x1 y1} $::slice_boxes {
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $name }
  }
  if {$x < $::strip_east} {
    return [expr {$y < [lindex $::row_tops 0] ? "clock corner" : "west strip"}]
  }
  if {$y >= [lindex $::row_tops 0] && $y <= [lindex $::row_bottoms 1]} { return "south channel" }
  if {$y >= [lindex $::row_tops 1] && $y <= [lindex $::row_bottoms 2]} { return "north channel" }
  return "between SRAMs"
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
set report [open $::env(SPARE_REPORT) w]
puts $report "Spare report"
puts $report "Layout  $layout"
puts $report ""

puts $report "Table 1: spare clusters (centre of the cluster's cells, um)"
puts $report [format "%-10s %8s %8s  %-16s %5s  %-86s %s" Cluster X Y Region Cells Kinds Clock]
set sites {}
set by_region {}
dict for {cluster insts} [lsort -stride 2 $clusters] {
  set xs {}
  set ys {}
  set counts {}
  set clock -
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    regexp {^spare_\d+_([a-z0-9]+)} [$inst getName] -> kind
    dict incr counts $kind
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set clock [[$pin getNet] getName] }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lappend sites [list $cluster $x $y]
  set where [region $x $y]
  dict incr by_region [regsub { B\d+$} $where {}]
  set listed [lmap {kind count} $counts { expr {$count > 1 ? "$kind x$count" : $kind} }]
  puts $report [format "%-10s %8.1f %8.1f  %-16s %5d  %-86s %s" $cluster [um $x] [um $y] $where \
                  [llength $insts] [join $listed ", "] $clock]
}
puts $report ""

puts $report "Table 2: clusters by region"
puts $report [format "%-16s %8s" Region Clusters]
dict for {where count} [lsort -stride 2 $by_region] {
  puts $report [format "%-16s %8d" $where $count]
}
puts $report ""

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Distances are Manhattan, between cell centres, as a metal change would
# route them.
proc farthest {registers points} {
  set worst -1
  set worst_name -
  foreach register $registers {
    lassign $register name x y
    set nearest ""
    foreach point $points {
      set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  return [list $worst $worst_name]
}

puts $report "Table 3: used spares"
puts $report [format "%-24s %-8s %s" Cell Kind Output]
foreach item [lsort -index 0 $used] {
  puts $report [format "%-24s %-8s %s" {*}$item]
}
puts $report ""

puts $report "Table 4: farthest register from the nearest free spare of each kind (um)"
puts $report [format "%-8s %6s %9s  %s" Kind Cells Distance Register]
dict for {kind points} [lsort -stride 2 $kinds] {
  lassign [farthest $registers $points] worst name
  puts $report [format "%-8s %6d %9.1f  %s" $kind [llength $points] [um $worst] $name]
}
if {[llength $sites]} {
  lassign [farthest $registers [lmap site $sites { lrange $site 1 2 }]] worst name
  puts $report [format "%-8s %6d %9.1f  %s" cluster [llength $sites] [um $worst] $name]
}
puts $report ""

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# The share is of the other cells, fill and taps left out
set spares [tcl::mathop::+ 0 {*}[lmap {cluster insts} $clusters { llength $insts }]]
set others [expr {$cells - $spares}]
puts $report [format "Spares    %d cells in %d clusters, %.2f%% of %d other cells, %.0f um2" \
                $spares [dict size $clusters] [expr {$others ? 100.0 * $spares / $others : 0}] $others \
                [expr {$spare_area / 1e6}]]
puts $report [format "Used      %d spare cells, %d left" [llength $used] [expr {$spares - [llength $used]}]]
puts $report [format "Registers %d" [llength $registers]]

set misses {}
if {![llength $registers]} {
  lappend misses "spare_registers the layout has no register"
}
if {!$spares} {
  lappend misses "spare_cells the layout has no spare cell"
} elseif {[um $worst] > $reach_limit} {
  lappend misses [format "spare_reach %s lies %.1f um from the nearest cluster, over %.0f um" $name [um $worst] $reach_limit]
}
foreach miss $misses {
  puts $report "MISS $miss"
}
puts $report "SPARE REPORT [expr {[llength $misses] ? "FAIL" : "PASS"}]: $layout"
close $report
exit [expr {[llength $misses] ? 1 : 0}]
