# ===========================================================================
# clock_trunk.tcl : clk_core trunk, taps and clock gate copies
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# Trunk cells by kind. At ss a clkbuf_16 driving a millimetre of trunk
# takes about 0.55 ns and a clkinv_16 about 0.27 ns, so the north trunk
# and spines, which lead to the latest trees, are inverters. The south and
# west trunks keep buffers, because their trees are early and an inverter's
# input would load the clock mux.
set trunk_masters {
  buffer   sky130_fd_sc_hd__clkbuf_16
  inverter sky130_fd_sc_hd__clkinv_16
  gates    sky130_fd_sc_hd__clkinv_8
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# The layout names the west strip's trunk cells and the spines along its
# channels
source $::env(LAYOUT_TCL)

# ---------------------------------------------------------------------------
# Root
# ---------------------------------------------------------------------------
# The clock mux is sized up, because its delay comes before every sink
set mux [$block findInst u_clock_reset.u_core_mux.u_cell]
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
set root_net [[$mux findITerm X] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend sinks $iterm
}
utl::info FLW 951 "clk_core root [$root_net getName] has [llength $sinks] sinks"

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# Each entry: name, parent (root for the mux), x and y in microns. Three
# roots stand beside the clock mux, so that it sees no long wire. The north
# and south spines run along the middle of each channel with taps no
# further apart than the layout gives, and a trunk cell drives one long
# wire at most, because at ss a cell loses more time to a second long wire
# than to a stage.
lassign [$mux getLocation] mux_x mux_y
set mux_x [um $mux_x]
set mux_y [um $mux_y]
lassign [dict get $layout_trunk tap_west] west_x west_y
lassign [dict get $layout_trunk trunk_north_0] north_x north_y
set trunk [list \
  [list trunk_north root [expr {$mux_x + 10}] [expr {$mux_y + 10}] inverter] \
  [list trunk_south root [expr {$mux_x + 20}] [expr {$mux_y + 10}] buffer] \
  [list trunk_west  root [expr {$mux_x + 30}] [expr {$mux_y + 10}] buffer] \
  [list tap_west trunk_west $west_x $west_y buffer] \
  [list trunk_north_0 trunk_north $north_x $north_y inverter]]
set taps {tap_west}
foreach {channel kind parent y x0 x1 longest} $layout_spines {
  set span [expr {$x1 - $x0}]
  set count [expr {int(ceil($span / double($longest)))}]
  set pitch [expr {$span / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$x0 + $pitch * ($i + 0.5)}]
    lappend trunk [list spine_${channel}_$i $parent $x $y $kind]
    lappend trunk [list tap_${channel}_$i spine_${channel}_$i $x [expr {$y + 20}] tap]
    lappend taps tap_${channel}_$i
    set parent spine_${channel}_$i
  }
}

# Polarity of each trunk net. A tap on an inverted net is an inverter, so
# that every tap net and every gate input carries the clock true.
set inverted [dict create root 0]
set resolved {}
foreach entry $trunk {
  lassign $entry name parent x y kind
  set flip [dict get $inverted $parent]
  if {$kind eq "tap"} {
    set kind [expr {$flip ? "inverter" : "buffer"}]
  }
  dict set inverted $name [expr {$kind eq "inverter" ? !$flip : $flip}]
  lappend resolved [list $name $parent $x $y $kind]
}
set trunk $resolved

# ---------------------------------------------------------------------------
# Sinks by tap
# ---------------------------------------------------------------------------
proc nearest {x y candidates} {
  set best ""
  set distance 0
  foreach {name cx cy} $candidates {
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $d < $distance} {
      set best $name
      set distance $d
    }
  }
  return $best
}
set tap_points {}
foreach entry $trunk {
  lassign $entry name parent x y
  if {$name in $taps} { lappend tap_points $name [dbu $x] [dbu $y] }
}

set members {}
set gated {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gated $inst
    continue
  }
  lassign [$iterm getAvgXY] found x y
  dict lappend members [nearest $x $y $tap_points] $iterm
}
# ---------------------------------------------------------------------------
# Clock gate copies
# ---------------------------------------------------------------------------
# A gate whose registers lie under several taps is copied once for each
# tap, with the same enables, so that no branch passes two gates and no
# tree below a gate spans more than a tap's region. The divided-clock gates
# are not copied: each drives its port registers and its forwarded clock
# output from the tap nearest to them, so that the constraints can name the
# gate that sources each forwarded clock.
set gate_nets {}
set gate_drivers {}
set gate_sinks 1000
foreach gate $gated {
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [nearest $x $y $tap_points] $iterm
    incr xs $x
    incr ys $y
    incr count
  }
  if {[regexp {^u_clock_reset\.u_div[24]_gate\.} [$gate getName]]} {
    set groups [dict create [nearest [expr {$xs / $count}] [expr {$ys / $count}] $tap_points] {}]
  }

  # A group of more than gate_sinks registers is split along the long side
  # of its box into parts of equal count, each with a copy of its own. At
  # ss a tree of 3,600 registers below one gate took 1.35 ns and eight
  # levels, one of 1,000 about 1.05 ns.
  set parts {}
  dict for {tap pins} $groups {
    set split [expr {max(1, int(ceil([llength $pins] / double($gate_sinks))))}]
    if {$split == 1} {
      lappend parts [list $tap $tap $pins]
      continue
    }
    set points [lmap iterm $pins { concat $iterm [lrange [$iterm getAvgXY] 1 2] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set size [expr {int(ceil([llength $points] / double($split)))}]
    for {set part 0} {$part < $split} {incr part} {
      set chunk [lrange $points [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set suffix [expr {$part ? "${tap}_$part" : $tap}]
      lappend parts [list $tap $suffix [lmap point $chunk { lindex $point 0 }]]
    }
  }

  set first 1
  foreach item $parts {
    lassign $item tap suffix pins
    if {$first} {
      set copy $gate
      set net $output
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$suffix"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
    }
    # The copy stands beside the spine cell that feeds the tap, in
    # parallel with the tap cell, so that it is not a sink of the tap's tree.
    # On an inverted spine net the copies hang behind an inverter of their own.
    foreach entry $trunk {
      lassign $entry name parent
      if {$name eq $tap} { set spine $parent }
    }
    if {[dict get $inverted $spine]} {
      if {![dict exists $gate_drivers $tap]} {
        foreach {name x y} $tap_points {
          if {$name eq $tap} { dict set gate_drivers $tap [list gates_$tap $spine [um [expr {$x + [dbu 10]}]] [um [expr {$y - [dbu 10]}]] gates] }
        }
      }
      set spine gates_$tap
    }
    foreach {name x y} $tap_points {
      if {$name eq $tap} { $copy setLocation [expr {$x + [dbu 20]}] [expr {$y - [dbu 20]}] }
    }
    $copy setPlacementStatus PLACED
    dict lappend members $spine [$copy findITerm CLK]
    lappend gate_nets [$net getName]
  }
  utl::info FLW 952 "[$gate getName]: [llength $parts] copies"
}

# ---------------------------------------------------------------------------
# Trunk cells and nets
# ---------------------------------------------------------------------------
lappend trunk {*}[dict values $gate_drivers]
set driver_of [dict create root $root_net]
foreach entry $trunk {
  lassign $entry name parent x y kind
  set master [$db findMaster [dict get $trunk_masters $kind]]
  set inst [odb::dbInst_create $block $master clock_$name]
  set net [odb::dbNet_create $block clock_net_$name]
  $net setSigType CLOCK
  set output [expr {$kind eq "buffer" ? "X" : "Y"}]
  [$inst findITerm $output] connect $net
  [$inst findITerm A] connect [dict get $driver_of $parent]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  dict set driver_of $name $net
}

# The trunk is held as built: the inverter repair before the tree would
# otherwise copy each tap inverter out to its sinks, and timing repair would
# resize the trunk.
foreach entry $trunk {
  set inst [$block findInst clock_[lindex $entry 0]]
  if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

foreach iterm $sinks {
  $iterm disconnect
}
set tap_nets {}
dict for {tap pins} $members {
  set net [dict get $driver_of $tap]
  foreach iterm $pins {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  if {[string match tap_* $tap]} { lappend tap_nets [$net getName] }
  utl::info FLW 953 "$tap: [llength $pins] sinks"
}

# Taps that collected no sink are removed with their nets
foreach entry $trunk {
  set name [lindex $entry 0]
  set net [dict get $driver_of $name]
  if {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    utl::info FLW 954 "$name has no sink and is removed"
  }
}

# Trees are built below the taps and the gates. The balance step after the
# tree pads each of them.
set ::clock_tree_nets [concat $tap_nets $gate_nets]
set ::env(CTS_ARGS) [list -clk_nets $::clock_tree_nets]
