# ===========================================================================
# spare_report.tcl : spare clusters, their reach and output access
# ===========================================================================

source [file join [file dirname [info script]] spare_regions.tcl]
source [file join [file dirname [info script]] .. flow spare_pins.tcl]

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
region_setup $block $slices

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
set worst_register -
if {[llength $sites]} {
  lassign [farthest $registers [lmap site $sites { lrange $site 1 2 }]] worst worst_register
  puts $report [format "%-8s %6d %9.1f  %s" cluster [llength $sites] [um $worst] $worst_register]
}
puts $report ""

# ---------------------------------------------------------------------------
# Access points
# ---------------------------------------------------------------------------
# An output keeps a free access point where the met1 pad of a via over
# the point (0.29 by 0.23 um, either way round) keeps the met1 spacing of
# 0.14 um, measured as the router measures it, to every other net's met1
# (wires, via pads and supply rails). Points are indexed in 10 um buckets.
set bucket [ord::microns_to_dbu 10]
set clearance [expr {$::access_pad + $::access_spacing}]
set pads {{145 115} {115 145}}
set points {}
set outputs {}
foreach iterm [spare_outputs $block] {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set found [access_points $iterm]
  dict set outputs $pin [llength $found]
  foreach point $found {
    lassign $point x y
    set key "[expr {$x / $bucket}] [expr {$y / $bucket}]"
    dict lappend points $key [list $pin $x $y]
  }
}

# A shape too near the pad of each orientation blocks the point. The nets
# found too near are kept as the cause.
set blocked {}
set near {}
proc cover {x0 y0 x1 y1 net} {
  for {set bx [expr {($x0 - $::clearance) / $::bucket}]} {$bx <= ($x1 + $::clearance) / $::bucket} {incr bx} {
    for {set by [expr {($y0 - $::clearance) / $::bucket}]} {$by <= ($y1 + $::clearance) / $::bucket} {incr by} {
      if {![dict exists $::points "$bx $by"]} continue
      foreach point [dict get $::points "$bx $by"] {
        lassign $point pin x y
        set orientation 0
        foreach pad $::pads {
          lassign $pad half_x half_y
          set dx [expr {max($x0 - $x - $half_x, $x - $half_x - $x1, 0)}]
          set dy [expr {max($y0 - $y - $half_y, $y - $half_y - $y1, 0)}]
          if {$dx * $dx + $dy * $dy < $::access_spacing * $::access_spacing} {
            dict set ::blocked "$pin $x $y $orientation" 1
            dict set ::near "$pin $x $y" $net 1
          }
          incr orientation
        }
      }
    }
  }
}

# The met1 pads of each via, relative to its origin, with the corner of
# the via's box
proc via_pads {via} {
  if {[info exists ::via_pads($via)]} { return $::via_pads($via) }
  set pads {}
  set corner {}
  foreach box [$via getBoxes] {
    if {$corner eq ""} {
      set corner [list [$box xMin] [$box yMin]]
    } else {
      lset corner 0 [expr {min([lindex $corner 0], [$box xMin])}]
      lset corner 1 [expr {min([lindex $corner 1], [$box yMin])}]
    }
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
      lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::via_pads($via) [list $corner $pads]
  return $::via_pads($via)
}

set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met1"} continue
        cover [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {![$shape isVia]} {
      if {[[$shape getTechLayer] getName] eq "met1"} {
        cover [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    lassign [via_pads $via] corner pads
    set ox [expr {[$box xMin] - [lindex $corner 0]}]
    set oy [expr {[$box yMin] - [lindex $corner 1]}]
    foreach pad $pads {
      lassign $pad x0 y0 x1 y1
      cover [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}] $name
    }
  }
}

# Outputs by kind, and those with no free point with the nets over them
set free_points {}
dict for {key items} $points {
  foreach point $items {
    lassign $point pin x y
    if {![dict exists $blocked "$pin $x $y 0"] || ![dict exists $blocked "$pin $x $y 1"]} {
      dict incr free_points $pin
    }
  }
}
set access {}
set shortfall {}
dict for {pin count} $outputs {
  regexp {^spare_\d+_([a-z0-9]+)} $pin -> kind
  set free [expr {[dict exists $free_points $pin] ? [dict get $free_points $pin] : 0}]
  lassign [expr {[dict exists $access $kind] ? [dict get $access $kind] : {0 0}}] total good
  dict set access $kind [list [incr total] [expr {$good + ($free > 0)}]]
  if {!$free} {
    set nets {}
    dict for {point found} $near {
      if {[lindex $point 0] ne $pin} continue
      foreach net [dict keys $found] {
        if {$net ni $nets} { lappend nets $net }
      }
    }
    lappend shortfall [list $pin $count [expr {$count ? "covered by [join $nets {, }]" : "no place for a cut on the pin"}]]
  }
}

puts $report "Table 5: unused spare outputs with a free access point"
puts $report [format "%-8s %7s %7s %7s" Kind Outputs Free Share]
set outputs_total 0
set outputs_free 0
dict for {kind counts} [lsort -stride 2 $access] {
  lassign $counts total good
  incr outputs_total $total
  incr outputs_free $good
  puts $report [format "%-8s %7d %7d %6.1f%%" $kind $total $good [expr {100.0 * $good / $total}]]
}
puts $report [format "%-8s %7d %7d %6.1f%%" all $outputs_total $outputs_free \
                [expr {$outputs_total ? 100.0 * $outputs_free / $outputs_total : 0}]]
puts $report ""

if {[llength $shortfall]} {
  puts $report "Table 6: outputs without a free access point"
  puts $report [format "%-28s %6s  %s" Output Points Cause]
  foreach item [lsort -index 0 $shortfall] {
    puts $report [format "%-28s %6d  %s" {*}$item]
  }
  puts $report ""
}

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
puts $report [format "Access    %d of %d unused outputs with a free access point" $outputs_free $outputs_total]
puts $report [format "Registers %d" [llength $registers]]

set misses {}
if {![llength $registers]} {
  lappend misses "spare_registers the layout has no register"
}
if {!$spares} {
  lappend misses "spare_cells the layout has no spare cell"
} elseif {[um $worst] > $reach_limit} {
  lappend misses [format "spare_reach %s lies %.1f um from the nearest cluster, over %.0f um" $worst_register [um $worst] $reach_limit]
}
if {[llength $shortfall]} {
  lappend misses [format "spare_access %d of %d unused spare outputs have no free access point" \
                    [llength $shortfall] $outputs_total]
}
foreach miss $misses {
  puts $report "MISS $miss"
}
puts $report "SPARE REPORT [expr {[llength $misses] ? "FAIL" : "PASS"}]: $layout"
close $report
exit [expr {[llength $misses] ? 1 : 0}]
