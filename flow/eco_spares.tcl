# ===========================================================================
# eco_spares.tcl : spare cell clusters for later metal-only changes
# ===========================================================================

source [file join $::env(FLOW_DIR) eco_clock.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
set registers {}
set slices {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
  lassign [inst_centre $inst] x y
  lappend registers [list [$inst getName] $x $y]
  if {[regexp {^(.*\.u_slice)\.} [$inst getName] -> slice]} {
    dict lappend slices $slice [list $x $y]
  }
}

# ---------------------------------------------------------------------------
# Cluster sites
# ---------------------------------------------------------------------------
# Every register must lie within 150 um (Manhattan) of a cluster. Sites are
# chosen on 140 um, since legalization moved cluster centres up to 9 um
# from their sites on route_11. There the slices and clock corner take 10
# clusters, the 200 um grid 86 and the farthest-register pass 46, and the
# 142 clusters of fifteen cells come to 2.1% of its 101,980 cells without
# fill and taps.
set radius [ord::microns_to_dbu 140]
set pitch  [ord::microns_to_dbu 200]
set sites {}

# The register of a group nearest the group's mean
proc central_point {points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  set mx [expr {$sx / [llength $points]}]
  set my [expr {$sy / [llength $points]}]
  set best ""
  foreach point $points {
    lassign $point x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# The clock corner holds no register, so its cluster stands at the core
# clock mux. It has no flop, because the nearest leaf of the clk_core tree
# lies 0.76 mm away and that much wire on a leaf breaks the clock slew
# limit at the leaf's registers.
lappend sites [inst_centre [$block findInst u_clock_reset.u_core_mux.u_cell]]

# Bank slices
dict for {slice points} $slices {
  lappend sites [central_point $points]
}
set seeded [llength $sites]

# Grid squares that hold registers
set squares {}
foreach register $registers {
  lassign $register name x y
  set column [expr {($x - [$core xMin]) / $pitch}]
  set row    [expr {($y - [$core yMin]) / $pitch}]
  dict lappend squares "$column $row" [list $x $y]
}
dict for {square points} $squares {
  lappend sites [central_point $points]
}
set gridded [expr {[llength $sites] - $seeded}]

# Farthest registers
set nearest [lrepeat [llength $registers] ""]
set new_sites $sites
while {1} {
  set farthest -1
  set position 0
  foreach register $registers distance $nearest {
    lassign $register name x y
    foreach site $new_sites {
      lassign $site sx sy
      set d [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance eq "" || $d < $distance} { set distance $d }
    }
    lset nearest $position $distance
    if {$distance > $farthest} {
      set farthest $distance
      set far_register $register
    }
    incr position
  }
  if {$farthest <= $radius} break
  set new_sites [list [lrange $far_register 1 2]]
  lappend sites [lindex $new_sites 0]
}
utl::info FLW 991 "[llength $sites] spare clusters for [llength $registers] registers\
  ($seeded clock corner and slices, $gridded grid, [expr {[llength $sites] - $seeded - $gridded}] farthest),\
  farthest register [format %.1f [ord::dbu_to_microns $farthest]] um from a site"

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Smallest drive of each function. The flop is the design's scan flop with
# asynchronous reset. Every input is tied low but the reset, tied high.
set cluster_cells {
  flop   sky130_fd_sc_hd__sdfrtp_1  1
  nand2  sky130_fd_sc_hd__nand2_1   2
  nor2   sky130_fd_sc_hd__nor2_1    2
  and2   sky130_fd_sc_hd__and2_0    1
  or2    sky130_fd_sc_hd__or2_0     1
  xor2   sky130_fd_sc_hd__xor2_1    1
  inv    sky130_fd_sc_hd__inv_1     2
  buf    sky130_fd_sc_hd__buf_1     1
  mux2   sky130_fd_sc_hd__mux2_1    1
  aoi21  sky130_fd_sc_hd__a21oi_1   1
  oai21  sky130_fd_sc_hd__o21ai_0   1
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]

set spares {}
set spare_nets {}
set flops {}
set number 0

proc make_cluster {x y {flop 1}} {
  set block $::block
  set cluster [format spare_%03d $::number]
  incr ::number

  set tie  [odb::dbInst_create $block $::tie_master ${cluster}_tie]
  set low  [odb::dbNet_create $block ${cluster}_tie_lo]
  set high [odb::dbNet_create $block ${cluster}_tie_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  lappend ::spare_nets $low $high
  set cells [list $tie]

  foreach {kind master_name count} $::cluster_cells {
    if {$kind eq "flop" && !$flop} continue
    set master [$::db findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set name [expr {$count > 1 ? "${cluster}_${kind}_$i" : "${cluster}_$kind"}]
      set inst [odb::dbInst_create $block $master $name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK     { lappend ::flops $inst }
          RESET_B { $iterm connect $high }
          default { $iterm connect $low }
        }
      }
      lappend cells $inst
    }
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::spares $inst
  }
  return $cells
}

set clusters {}
foreach site $sites {
  lassign $site x y
  lappend clusters [make_cluster $x $y [expr {[llength $clusters] > 0}]]
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# Every other cell is locked, so that the placer moves the spares alone.
# The flow's tie cell padding holds for this step and is cleared after it,
# because eleven antenna diodes and loads of route_11 abut tie cells and
# would fail any later placement check made with the padding in force.
# Where the rows near a site are full, the placer can carry a cluster's
# cells far from it. The reach is therefore measured again from the
# legalized cells, and a further cluster is made at the farthest register
# until every register is within 145 um of a cluster's centre. The spares
# are left placed, not locked, because the placement sub-stage locks every
# cell that its scripts place.
source [file join $::env(FLOW_DIR) padding.tcl]

proc legalize_spares {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc cluster_centre {cells} {
  set sx 0
  set sy 0
  foreach inst $cells {
    lassign [inst_centre $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
}

proc farthest_register {} {
  set centres [lmap cells $::clusters { cluster_centre $cells }]
  set farthest -1
  foreach register $::registers {
    lassign $register name x y
    set distance ""
    foreach centre $centres {
      lassign $centre cx cy
      set d [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance eq "" || $d < $distance} { set distance $d }
    }
    if {$distance > $farthest} {
      set farthest $distance
      set far $register
    }
  }
  return [list $farthest $far]
}

# A further cluster is tried at the farthest register and at points around
# it, 60 and 110 um away in eight directions, and the one that brings it
# nearest is kept. The search ends when none brings it nearer.
proc drop_cluster {cells} {
  foreach inst $cells {
    set ::spares [lsearch -all -inline -not -exact $::spares $inst]
    set ::flops [lsearch -all -inline -not -exact $::flops $inst]
    set name [$inst getName]
    odb::dbInst_destroy $inst
  }
  regexp {^(spare_\d+)_} $name -> cluster
  foreach suffix {tie_lo tie_hi} {
    set net [$::block findNet ${cluster}_$suffix]
    set ::spare_nets [lsearch -all -inline -not -exact $::spare_nets $net]
    odb::dbNet_destroy $net
  }
}

set reach [ord::microns_to_dbu 145]
set limit [ord::microns_to_dbu 200]
set offsets {{0 0}}
foreach step {60 110} {
  foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
    lappend offsets [list [ord::microns_to_dbu [expr {$dx * $step}]] [ord::microns_to_dbu [expr {$dy * $step}]]]
  }
}
legalize_spares
lassign [farthest_register] farthest far_register
while {$farthest > $reach} {
  utl::info FLW 994 "[lindex $far_register 0] lies\
    [format %.1f [ord::dbu_to_microns $farthest]] um from the nearest legalized cluster"
  foreach cells $clusters {
    foreach inst $cells { $inst setPlacementStatus LOCKED }
  }
  lassign $far_register far_name fx fy
  set best ""
  foreach offset $offsets {
    lassign $offset dx dy
    set x [expr {min(max($fx + $dx, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($fy + $dy, [$core yMin]), [$core yMax])}]
    set cells [make_cluster $x $y]
    lappend clusters $cells
    legalize_spares
    lassign [farthest_register] next next_register
    set clusters [lrange $clusters 0 end-1]
    if {$best eq "" || $next < [lindex $best 0]} {
      if {$best ne ""} { drop_cluster [lindex $best 2] }
      set best [list $next $next_register $cells]
      foreach inst $cells { $inst setPlacementStatus LOCKED }
    } else {
      drop_cluster $cells
    }
  }
  if {[lindex $best 0] >= $farthest} {
    drop_cluster [lindex $best 2]
    utl::info FLW 996 "no further cluster brings it nearer"
    break
  }
  lappend clusters [lindex $best 2]
  set farthest [lindex $best 0]
  set far_register [lindex $best 1]
}
foreach cells $clusters {
  foreach inst $cells { $inst setPlacementStatus PLACED }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
if {$farthest > $limit} {
  utl::error FLW 995 "spare clusters reach no nearer than [format %.1f [ord::dbu_to_microns $farthest]] um"
}
utl::info FLW 997 "farthest register [format %.1f [ord::dbu_to_microns $farthest]] um from a legalized cluster"
set sites $clusters

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# Spare flops hang on a leaf of the clk_core tree, since a register clock
# pin without a clock fails the check for unclocked registers. The leaves
# of the phase clock gates count, since their branches run at clk_core,
# but not those of the divided clocks. A leaf is taken by the least wire:
# the distance from the spare flop to the nearest pin of the leaf, its
# driver or a register. Each leaf takes one spare flop at most. The
# ungated leaves alone, two to a leaf, left up to 450 um of wire on some
# leaves and 439 register clock pins over the 150 ps slew limit at tt.
set core_clock [[[$block findInst u_clock_reset.u_core_mux.u_cell] findITerm X] getNet]
set ::core_nets [dict create [$core_clock getName] 1]
proc core_leaf {net} {
  set path {}
  set result 0
  while {1} {
    set name [$net getName]
    if {[dict exists $::core_nets $name]} {
      set result [dict get $::core_nets $name]
      break
    }
    lappend path $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match *sdlclkp* $master] && [string match u_phase_clock_gates.* [$driver getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} break
  }
  foreach name $path {
    dict set ::core_nets $name $result
  }
  return $result
}

# Pin places of each clk_core leaf: its driver and its registers
set leaves [dict create]
foreach register $registers {
  lassign $register name x y
  set pin [[$block findInst $name] findITerm CLK]
  if {$pin eq "NULL"} continue
  set net [$pin getNet]
  if {$net eq "NULL" || ![core_leaf $net]} continue
  set leaf [$net getName]
  if {![dict exists $leaves $leaf]} {
    dict set leaves $leaf [list [net_source $net]]
  }
  dict lappend leaves $leaf [list $x $y]
}
utl::info FLW 992 "[dict size $leaves] leaves of the clk_core tree, gated by phase or not"

set loaded {}
set longest 0
foreach inst $flops {
  lassign [inst_centre $inst] x y
  set best ""
  dict for {leaf points} $leaves {
    if {[dict exists $loaded $leaf]} continue
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  [$inst findITerm CLK] connect [$block findNet $best]
  dict set loaded $best 1
  set longest [expr {max($longest, $best_distance)}]
}
utl::info FLW 998 "spare flops on [dict size $loaded] leaves, at most\
  [format %.1f [ord::dbu_to_microns $longest]] um from a pin of their leaf"

# ---------------------------------------------------------------------------
# Supplies and protection
# ---------------------------------------------------------------------------
# The clock leaves stay free of dont_touch, since they belong to the tree
global_connect
set_dont_touch [concat [lmap inst $spares { $inst getName }] [lmap net $spare_nets { $net getName }]]

# The stage's change list, where the stage provides it
if {[info commands append_change] ne ""} {
  foreach inst $spares {
    append_change added_cell [$inst getName] [[$inst getMaster] getName]
  }
  foreach net $spare_nets {
    append_change added_net [$net getName]
  }
  foreach name [dict keys $loaded] {
    append_change loaded_net $name
  }
}

set area 0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
utl::info FLW 993 "[llength $spares] spare cells in [llength $sites] clusters,\
  [format %.0f [expr {$area / 1e6}]] um2"
