# ===========================================================================
# gap_crossings.tcl : wires and cells in the SRAM column gaps
# ===========================================================================

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set halo        10.0
set strap_pitch 27.14
set density     0.55
set cut_step    2.0
set layer_names {met1 met2 met3 met4 met5}
set layout      $::env(GAP_DEF)

foreach lef $::env(GAP_LEFS) {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc max {a b} {
  return [expr {$a > $b ? $a : $b}]
}

# Unit of an instance
proc unit_of {inst} {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^((u|gen)_[A-Za-z0-9_]+(\[\d+\])?)[./]} $name -> unit]} { return $unit }
  if {[regexp {__tapvpwrvgnd_} $master]} { return "(taps)" }
  if {[regexp {__(fill|decap)_} $master]} { return "(fill and decap)" }
  if {[string match spare_* $name]} { return "(spares)" }
  return "(top level)"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__tapvpwrvgnd_} $master]} { return tap }
  if {[regexp {__(fill|decap)_} $master]} { return fill }
  return logic
}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
set srams {}
set label_of {}
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [plain [$inst getName]]
  if {[regexp {gen_bank\[(\d+)\]} $name -> number]} {
    set label B$number
  } elseif {[regexp {gen_fifo\[(\d+)\]} $name -> number]} {
    set label F$number
  } else {
    set label $name
  }
  lappend srams $inst
  dict set label_of $inst $label
  set box [$inst getBBox]
  dict lappend sram_rows [$box yMin] [list [$box xMin] $inst]
}
if {![llength $srams]} {
  utl::error FLW 985 "no instance of $sram_master in $layout"
}

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Gaps and strip bands, north to south
set strip_east [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set regions {}
set bottoms [lsort -integer [dict keys $sram_rows]]
foreach bottom [lreverse $bottoms] {
  set row [lmap item [lsort -integer -index 0 [dict get $sram_rows $bottom]] { lindex $item 1 }]
  set top [[[lindex $row 0] getBBox] yMax]
  set first [lindex $row 0]
  dict set regions "strip [dict get $label_of $first]" \
    [list strip [$core xMin] $bottom [[$first getBBox] xMin] $top NULL $first]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    if {$x1 <= $x0} continue
    dict set regions "[dict get $label_of $west]-[dict get $label_of $east]" \
      [list gap $x0 $bottom $x1 $top $west $east]
  }
}
set gap_count [llength [lsearch -all -index 0 [dict values $regions] gap]]
if {!$gap_count} {
  utl::error FLW 986 "no gap between horizontally adjacent SRAMs in $layout"
}

# Strip pieces beside the channels
set channel_names [expr {[llength $bottoms] == 3 ? {{south channel} {north channel}} : {}}]
set tops [lsort -integer [lmap bottom $bottoms {[[lindex [dict get $sram_rows $bottom] 0 1] getBBox] yMax}]]
for {set i 0} {$i < [llength $bottoms] - 1} {incr i} {
  set name [expr {[llength $channel_names] ? [lindex $channel_names $i] : "channel [expr {$i + 1}]"}]
  dict set regions "strip $name" \
    [list strip [$core xMin] [lindex $tops $i] $strip_east [lindex $bottoms [expr {$i + 1}]] NULL NULL]
}

# Tracks per layer
foreach layer_name $layer_names {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set track_x($layer_name) [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
  set track_y($layer_name) [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
  set pitch($layer_name) [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]
  set clearance($layer_name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
# The SRAM's obstructions stop short of its edge on every layer, and the
# router runs pin wires in that ring, so a region's wire box reaches into
# each SRAM beside it by the ring's width.
set ring [tcl::mathfunc::min {*}[lmap box [[[lindex $srams 0] getMaster] getObstructions] { $box xMin }]]
set wire_box {}
dict for {name region} $regions {
  lassign $region type x0 y0 x1 y1 west east
  if {$west ne "NULL"} { set x0 [expr {$x0 - $ring}] }
  if {$east ne "NULL"} { set x1 [expr {$x1 + $ring}] }
  dict set wire_box $name [list $x0 $y0 $x1 $y1]
}
set boxes [lmap {name box} $wire_box { list $name {*}$box }]

# Segment length and cut crossings per region
proc take {net layer xlo ylo xhi yhi special} {
  set dx [expr {$xhi - $xlo}]
  set dy [expr {$yhi - $ylo}]
  set step $::cut_dbu
  foreach box $::boxes {
    lassign $box name x0 y0 x1 y1
    if {$xhi <= $x0 || $xlo >= $x1 || $yhi <= $y0 || $ylo >= $y1} continue
    if {$dx >= $dy} {
      set from [expr {max($xlo + $dy / 2, $x0)}]
      set to   [expr {min($xhi - $dy / 2, $x1)}]
    } else {
      set from [expr {max($ylo + $dx / 2, $y0)}]
      set to   [expr {min($yhi - $dx / 2, $y1)}]
    }
    set length [expr {max(0, $to - $from)}]
    if {$special} {
      set key strap
    } else {
      set key signal
      dict set ::inside $name $net 1
      if {$yhi > $y1} { dict set ::reach $name $net north 1 }
      if {$ylo < $y0} { dict set ::reach $name $net south 1 }
      set ::net_length($name,$net) [expr {([info exists ::net_length($name,$net)] ? $::net_length($name,$net) : 0) + $length}]
    }
    set ::length($key,$name,$layer) [expr {$::length($key,$name,$layer) + $length}]
    if {$dy > $dx} {
      set first [expr {max(0, int(ceil(double(max($ylo, $y0) - $y0) / $step - 0.5)))}]
      for {set k $first} {$y0 + ($k + 0.5) * $step < min($yhi, $y1)} {incr k} {
        lappend ::across($key,$name,$layer,$k) [list $net [expr {max($xlo, $x0)}] [expr {min($xhi, $x1)}]]
      }
    } elseif {$dx > $dy} {
      set first [expr {max(0, int(ceil(double(max($xlo, $x0) - $x0) / $step - 0.5)))}]
      for {set k $first} {$x0 + ($k + 0.5) * $step < min($xhi, $x1)} {incr k} {
        lappend ::along($key,$name,$layer,$k) [list $net [expr {max($ylo, $y0)}] [expr {min($yhi, $y1)}]]
      }
    }
  }
}

set cut_dbu [ord::microns_to_dbu $cut_step]
set inside {}
set reach {}
foreach name [dict keys $regions] {
  foreach layer_name $layer_names {
    set length(signal,$name,$layer_name) 0
    set length(strap,$name,$layer_name) 0
  }
}

# Straps and routed wires
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer_name [[$sbox getTechLayer] getName]
        if {$layer_name ni $layer_names} continue
        take $net $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set total 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      set layer_name [[$shape getTechLayer] getName]
      if {$layer_name ni $layer_names} continue
      set box [$shape getBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xlo ylo xhi yhi
      set total [expr {$total + max($xhi - $xlo, $yhi - $ylo) - min($xhi - $xlo, $yhi - $ylo)}]
      take $net $layer_name $xlo $ylo $xhi $yhi 0
    }
  }
  set net_total($net) $total
}
if {!$routed} {
  utl::error FLW 987 "$layout holds no routed net"
}

# ---------------------------------------------------------------------------
# Cuts
# ---------------------------------------------------------------------------
# Wires of one net that touch or overlap at a cut count as one. A track is
# lost to a strap where a minimum-width wire on it would come within the
# layer's spacing of the strap.
proc wires_at {items} {
  set count 0
  set by_net {}
  foreach item $items {
    lassign $item net lo hi
    dict lappend by_net $net [list $lo $hi]
  }
  dict for {net spans} $by_net {
    set end ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span lo hi
      if {$end eq "" || $lo > $end} {
        incr count
        set end $hi
      } else {
        set end [max $end $hi]
      }
    }
  }
  return $count
}

proc tracks_lost {tracks straps clearance} {
  set lost {}
  foreach strap $straps {
    lassign $strap net lo hi
    foreach track $tracks {
      if {$track > $lo - $clearance && $track < $hi + $clearance} { dict set lost $track 1 }
    }
  }
  return [dict size $lost]
}

# Signal wires per cut
proc cut_counts {direction name layer_name} {
  upvar #0 $direction cuts
  set counts {}
  foreach key [array names cuts "signal,$name,$layer_name,*"] {
    dict set counts [lindex [split $key ,] end] [wires_at $cuts($key)]
  }
  return $counts
}

# Busiest cut and its straps
proc busiest {direction name layer_name lo hi} {
  upvar #0 $direction cuts
  set origin [lindex [dict get $::wire_box $name] [expr {$direction eq "across" ? 1 : 0}]]
  set tracks [expr {$direction eq "across" ? $::track_x($layer_name) : $::track_y($layer_name)}]
  set tracks [lmap track $tracks { expr {$track >= $lo && $track < $hi ? $track : [continue]} }]
  set best 0
  set best_at -1
  dict for {k count} [cut_counts $direction $name $layer_name] {
    if {$count > $best} {
      set best $count
      set best_at $k
    }
  }
  if {$best_at < 0} {
    set best_at 0
    foreach key [array names cuts "strap,$name,$layer_name,*"] { set best_at [lindex [split $key ,] end] ; break }
  }
  set straps [expr {[info exists cuts(strap,$name,$layer_name,$best_at)] ? $cuts(strap,$name,$layer_name,$best_at) : {}}]
  set at [expr {$origin + ($best_at + 0.5) * $::cut_dbu}]
  return [list $best $at [wires_at $straps] [tracks_lost $tracks $straps $::clearance($layer_name)] [llength $tracks]]
}

# ---------------------------------------------------------------------------
# Cells and rows
# ---------------------------------------------------------------------------
# Cells by centre
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [centre $inst] x y
  dict for {name region} $regions {
    lassign $region type x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict lappend cells $name $inst
      break
    }
  }
}

# Rows clipped to regions
set rows_in {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict for {name region} $regions {
    lassign $region type x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    dict lappend rows_in $name [list [max [$box xMin] $x0] [$box yMin] [expr {min([$box xMax], $x1)}] [$box yMax]]
  }
}

# ---------------------------------------------------------------------------
# Nets by kind
# ---------------------------------------------------------------------------
# SRAM pin nets by pin name
proc sram_pins {inst pattern} {
  set nets {}
  if {$inst eq "NULL"} { return $nets }
  foreach iterm [$inst getITerms] {
    if {![regexp $pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend nets $net [[$iterm getMTerm] getName]
  }
  return $nets
}

proc signal_of {net} {
  while {[dict exists $::joined $net]} {
    set net [dict get $::joined $net]
  }
  return $net
}

# Control pins of the SRAM east of a region, tie pins of the one west of
# it. A buffer or inverter in the region joins the nets on its two sides,
# so a wire repeated inside a gap still counts as passing through.
set port0 {^(clk0|csb0|web0|addr0\[\d+\])$}
set port1 {^(clk1|csb1|addr1\[\d+\])$}
set repeater {__(buf|bufbuf|inv|clkbuf|clkinv|dlygate|dlymetal|clkdlybuf)}
set kinds {control tie through clock other}
set kind_of {}
dict for {name region} $regions {
  lassign $region type x0 y0 x1 y1 west east
  set control [sram_pins $east $port0]
  set tie [sram_pins $west $port1]

  # Repeater chains
  set joined {}
  foreach inst [expr {[dict exists $cells $name] ? [dict get $cells $name] : {}}] {
    if {![regexp $repeater [[$inst getMaster] getName]]} continue
    set ends {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[$iterm getNet] ne "NULL"} { lappend ends [signal_of [$iterm getNet]] }
    }
    if {[llength $ends] == 2 && [lindex $ends 0] ne [lindex $ends 1]} {
      dict set joined [lindex $ends 1] [lindex $ends 0]
    }
  }
  set signal_reach {}
  set nets [expr {[dict exists $inside $name] ? [dict keys [dict get $inside $name]] : {}}]
  foreach net $nets {
    foreach side {north south} {
      if {[dict exists $reach $name $net $side]} { dict set signal_reach [signal_of $net] $side 1 }
    }
  }

  # Kinds, SRAM pins first and clocks next
  foreach net $nets {
    set signal [signal_of $net]
    set passes [expr {[dict exists $signal_reach $signal north] && [dict exists $signal_reach $signal south]}]
    if {[dict exists $control $net]} {
      set kind control
    } elseif {[dict exists $tie $net]} {
      set kind tie
    } elseif {[$net getSigType] eq "CLOCK"} {
      set kind clock
    } elseif {$passes} {
      set kind through
    } else {
      set kind other
    }
    dict set kind_of $name $net [list $kind $passes $signal]
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $::env(GAP_REPORT) w]
puts $report "Gap crossings"
puts $report "Layout  $layout"
puts $report [format "Core    %.2f %.2f %.2f %.2f um" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
puts $report ""

puts $report "Table 1: SRAMs (um)"
puts $report [format "%-6s %-40s %-6s %9s %9s %9s %9s" SRAM Instance Orient X0 Y0 X1 Y1]
foreach inst [lsort -command {apply {{a b} {
  string compare [dict get $::label_of $a] [dict get $::label_of $b]
}}} $srams] {
  set box [$inst getBBox]
  puts $report [format "%-6s %-40s %-6s %9.2f %9.2f %9.2f %9.2f" [dict get $label_of $inst] [plain [$inst getName]] \
                  [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report ""

puts $report "Table 2: regions (um). Gaps lie between the SRAMs named, strip bands west of the SRAM named."
puts $report [format "%-22s %-6s %9s %9s %9s %9s %8s %8s" Region Kind X0 Y0 X1 Y1 Width Height]
dict for {name region} $regions {
  lassign $region type x0 y0 x1 y1
  puts $report [format "%-22s %-6s %9.2f %9.2f %9.2f %9.2f %8.2f %8.2f" $name $type [um $x0] [um $y0] [um $x1] [um $y1] \
                  [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
}
puts $report ""

# One section per region
set summary {}
set area_of {}
set table 3
dict for {name region} $regions {
  lassign $region type x0 y0 x1 y1 west east
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  lassign [dict get $wire_box $name] wire_x0 - wire_x1
  set rings [expr {($x0 - $wire_x0) + ($wire_x1 - $x1)}]
  puts $report "# ---------------------------------------------------------------------------"
  puts $report [format "# %s, %.2f um wide, %.2f um high" $name [um $width] [um $height]]
  puts $report "# ---------------------------------------------------------------------------"

  # Nets
  set counts {}
  set signals {}
  set passing {}
  set lengths {}
  set listed {}
  foreach kind $kinds {
    dict set counts $kind 0
    dict set signals $kind {}
    dict set passing $kind {}
    dict set lengths $kind 0
  }
  if {[dict exists $kind_of $name]} {
    dict for {net item} [dict get $kind_of $name] {
      lassign $item kind passes signal
      dict incr counts $kind
      dict set signals $kind $signal 1
      if {$passes} { dict set passing $kind $signal 1 }
      dict set lengths $kind [expr {[dict get $lengths $kind] + $net_length($name,$net)}]
      if {$kind ne "other" || [dict get $counts other] <= 40} {
        set head [expr {$signal eq $net ? "-" : [plain [$signal getName]]}]
        lappend listed [list $kind [plain [$net getName]] [$net getSigType] $passes $net_length($name,$net) $head]
      }
    }
  }
  puts $report "Table $table: nets with wire in $name; a signal is a chain of nets joined by repeaters in the region"
  incr table
  puts $report [format "%-8s %6s %8s %16s %10s" Kind Nets Signals "Passing N-S" "Length um"]
  foreach kind $kinds {
    puts $report [format "%-8s %6d %8d %16d %10.1f" $kind [dict get $counts $kind] [dict size [dict get $signals $kind]] \
                    [dict size [dict get $passing $kind]] [um [dict get $lengths $kind]]]
  }
  puts $report ""

  if {$type eq "gap" || [llength $listed] <= 80} {
    puts $report "Table $table: the nets of $name, kind by kind (first 40 of the other nets)"
    incr table
    puts $report [format "%-8s %-48s %-8s %-4s %10s  %s" Kind Net Type N-S Length "Joined to"]
    foreach kind $kinds {
      foreach item [lsort -index 1 [lsearch -all -inline -index 0 $listed $kind]] {
        lassign $item kind net sig_type passes inside_length head
        puts $report [format "%-8s %-48s %-8s %-4s %10.1f  %s" $kind $net $sig_type [expr {$passes ? "yes" : "-"}] \
                        [um $inside_length] $head]
      }
    }
    puts $report ""
  }

  # SRAM pins facing the region
  if {$east ne "NULL" || $west ne "NULL"} {
    puts $report "Table $table: SRAM pins facing $name and the nets on them"
    incr table
    puts $report [format "%-6s %-10s %-60s %s" SRAM Pin Net "Wire in region"]
    foreach {inst pattern} [list $east $port0 $west $port1] {
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp $pattern $pin]} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
        set there [expr {$net ne "NULL" && [info exists net_length($name,$net)] ? [format %.1f [um $net_length($name,$net)]] : "-"}]
        puts $report [format "%-6s %-10s %-60s %s" [dict get $label_of $inst] $pin $net_name $there]
      }
    }
    puts $report ""
  }

  # Layers and cuts
  puts $report "Table $table: wire per layer in $name; horizontal cuts every $cut_step um count the wires running north-south"
  incr table
  puts $report [format "%-6s %10s %10s %7s %9s %7s %7s %8s %8s %7s %7s" Layer Signal Straps Tracks "Busiest Y" Wires \
                  Straps "Lost" "Free" "Use" "Of free"]
  set use {}
  foreach layer_name $layer_names {
    lassign [busiest across $name $layer_name $wire_x0 $wire_x1] wires at straps lost tracks
    set free [expr {$tracks - $lost}]
    set share [expr {$tracks ? 100.0 * $wires / $tracks : 0}]
    set share_free [expr {$free > 0 ? 100.0 * $wires / $free : 0}]
    dict set use $layer_name [list $wires $tracks $share $lost]
    puts $report [format "%-6s %10.1f %10.1f %7d %9.2f %7d %7d %8d %8d %6.1f%% %6.1f%%" $layer_name \
                    [um $length(signal,$name,$layer_name)] [um $length(strap,$name,$layer_name)] \
                    $tracks [um $at] $wires $straps $lost $free $share $share_free]
  }
  puts $report ""

  puts $report "Table $table: vertical cuts every $cut_step um across $name count the wires running east-west"
  incr table
  puts $report [format "%-6s %7s %9s %7s %7s %8s %7s" Layer Tracks "Busiest X" Wires Straps Lost Use]
  foreach layer_name $layer_names {
    lassign [busiest along $name $layer_name $y0 $y1] wires at straps lost tracks
    puts $report [format "%-6s %7d %9.2f %7d %7d %8d %6.1f%%" $layer_name $tracks [um $at] $wires $straps $lost \
                    [expr {$tracks ? 100.0 * $wires / $tracks : 0}]]
  }
  puts $report ""

  # Cells
  set by_kind {}
  set by_unit {}
  set logic_rows {}
  foreach inst [expr {[dict exists $cells $name] ? [dict get $cells $name] : {}}] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set kind [cell_kind $inst]
    dict incr by_kind $kind
    dict set area_of $name $kind [expr {([dict exists $area_of $name $kind] ? [dict get $area_of $name $kind] : 0) + $area}]
    set unit [unit_of $inst]
    if {[dict exists $by_unit $unit]} {
      lassign [dict get $by_unit $unit] count total
    } else {
      lassign {0 0} count total
    }
    dict set by_unit $unit [list [incr count] [expr {$total + $area}]]
    if {$kind eq "logic"} { dict set logic_rows [[$inst getBBox] yMin] 1 }
  }
  set rows [expr {[dict exists $rows_in $name] ? [dict get $rows_in $name] : {}}]
  set row_area 0
  foreach row $rows {
    lassign $row a b c d
    set row_area [expr {$row_area + double($c - $a) * ($d - $b)}]
  }
  puts $report "Table $table: cells placed in $name"
  incr table
  puts $report [format "%-18s %7s %12s" Kind Cells "Area um2"]
  foreach kind {logic tap fill} {
    set count [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
    set area [expr {[dict exists $area_of $name $kind] ? [dict get $area_of $name $kind] : 0}]
    puts $report [format "%-18s %7d %12.1f" $kind $count [expr {$area / 1e6}]]
  }
  if {[llength $rows]} {
    set row_x0 [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
    set row_x1 [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    puts $report [format "Rows    %d rows from x %.2f to %.2f (%.2f um), %.0f um2; logic on %d of them" \
                    [llength $rows] [um $row_x0] [um $row_x1] [um [expr {$row_x1 - $row_x0}]] [expr {$row_area / 1e6}] \
                    [dict size $logic_rows]]
    if {[dict size $logic_rows]} {
      set logic_ys [lsort -integer [dict keys $logic_rows]]
      puts $report [format "        logic rows from y %.2f to %.2f" [um [lindex $logic_ys 0]] [um [lindex $logic_ys end]]]
    }
  } else {
    puts $report "Rows    none"
  }
  puts $report ""

  puts $report "Table $table: cells in $name by unit"
  incr table
  puts $report [format "%-24s %7s %12s" Unit Cells "Area um2"]
  foreach unit [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] count area
    puts $report [format "%-24s %7d %12.1f" $unit $count [expr {$area / 1e6}]]
  }
  puts $report ""

  # Narrowest width for the same load. Routing widths keep today's share
  # of tracks under straps, and are given between the SRAM edges because
  # the rings come with any gap.
  set logic_area [expr {[dict exists $area_of $name logic] ? [dict get $area_of $name logic] : 0}]
  set routing 0
  set routing_straps 0
  set capacity 0.0
  set demand {}
  foreach layer_name {met2 met4} {
    lassign [dict get $use $layer_name] wires tracks share lost
    set free_share [expr {$tracks ? double($tracks - $lost) / $tracks : 1.0}]
    set routing [max $routing [expr {$wires * $pitch($layer_name)}]]
    set routing_straps [max $routing_straps [expr {$wires * $pitch($layer_name) / $free_share}]]
    set capacity [expr {$capacity + $free_share / $pitch($layer_name)}]
    dict for {k count} [cut_counts across $name $layer_name] {
      dict incr demand $k $count
    }
  }
  set shared [expr {[dict size $demand] ? [tcl::mathfunc::max {*}[dict values $demand]] / $capacity : 0}]
  set routing        [max 0 [expr {$routing - $rings}]]
  set routing_straps [max 0 [expr {$routing_straps - $rings}]]
  set shared         [max 0 [expr {$shared - $rings}]]
  set row_width [expr {$logic_area / double($height) / $density}]
  set sides [expr {($west ne "NULL") + ($east ne "NULL")}]
  set keep_outs [expr {$sides * $halo}]
  set with_rows [expr {max($keep_outs + $strap_pitch, $keep_outs + [um $row_width], [um $routing_straps])}]
  puts $report "Table $table: narrowest width for what $name carries (um)"
  incr table
  puts $report [format "%-56s %9.2f" "Width today" [um $width]]
  puts $report [format "%-56s %9.2f" "SRAM rings measured with it" [um $rings]]
  puts $report [format "%-56s %9.2f" "Routing, signal wires of the busier of met2 and met4" [um $routing]]
  puts $report [format "%-56s %9.2f" "The same with today's share of strap tracks" [um $routing_straps]]
  puts $report [format "%-56s %9.2f" "met2 and met4 shared, with strap tracks" [um $shared]]
  puts $report [format "%-56s %9.2f" [format "Rows for its logic at %.0f%% density" [expr {100 * $density}]] [um $row_width]]
  puts $report [format "%-56s %9.2f" "Keep-outs, $sides x $halo" $keep_outs]
  puts $report [format "%-56s %9.2f" "Keep-outs and one met4 strap pitch" [expr {$keep_outs + $strap_pitch}]]
  puts $report [format "%-56s %9.2f" "Narrowest with rows that straps reach" $with_rows]
  if {$type eq "gap"} {
    puts $report [format "%-56s %9.2f" "Narrowest without rows, its logic moved out" [um $routing_straps]]
  }
  puts $report ""

  dict set summary $name [list $type [um $width] [dict get $counts control] [dict get $counts tie] \
                            [dict get $counts through] [dict size [dict get $signals through]] \
                            [dict get $counts clock] [dict get $counts other] \
                            [lindex [dict get $use met2] 2] [lindex [dict get $use met3] 2] [lindex [dict get $use met4] 2] \
                            [expr {[dict exists $by_kind logic] ? [dict get $by_kind logic] : 0}] [expr {$logic_area / 1e6}] \
                            [um $routing_straps] $with_rows]
}

# ---------------------------------------------------------------------------
# Unit FIFOs
# ---------------------------------------------------------------------------
puts $report "# ---------------------------------------------------------------------------"
puts $report "# Unit FIFOs"
puts $report "# ---------------------------------------------------------------------------"

# Control and tie nets
set fifos [lsort -command {apply {{a b} {
  string compare [dict get $::label_of $a] [dict get $::label_of $b]
}}} [lmap inst $srams { expr {[string match F* [dict get $label_of $inst]] ? $inst : [continue]} }]]

puts $report "Table $table: FIFO control pins and port-1 ties, one line per net (um)"
incr table
puts $report [format "%-5s %-7s %-24s %-48s %5s %-34s %-20s %9s %9s %9s" FIFO Kind Pins Net Ends "Far ends by unit" \
                "Far ends x / y" Length "West gap" "East gap"]
set fifo_counts {}
foreach fifo $fifos {
  set label [dict get $label_of $fifo]
  set west_gap ""
  set east_gap ""
  dict for {name region} $regions {
    if {[lindex $region 6] eq $fifo} { set west_gap $name }
    if {[lindex $region 5] eq $fifo} { set east_gap $name }
  }
  dict set fifo_counts $label gaps [list [expr {$west_gap eq "" ? "-" : $west_gap}] [expr {$east_gap eq "" ? "-" : $east_gap}]]
  foreach {kind pattern} [list control $port0 tie $port1] {
    set nets [sram_pins $fifo $pattern]
    dict set fifo_counts $label $kind [dict size $nets]
    set pins_total 0
    dict for {net pins} $nets {
      incr pins_total [llength $pins]
      set units {}
      set xs {}
      set ys {}
      set ends 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $fifo} continue
        incr ends
        dict incr units [unit_of $inst]
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        incr ends
        dict incr units "port [$bterm getName]"
      }
      set spread -
      if {[llength $xs]} {
        set spread [format "%.0f-%.0f / %.0f-%.0f" [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
                      [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
      }
      set in_west [expr {[info exists net_length($west_gap,$net)] ? [format %.1f [um $net_length($west_gap,$net)]] : "-"}]
      set in_east [expr {[info exists net_length($east_gap,$net)] ? [format %.1f [um $net_length($east_gap,$net)]] : "-"}]
      set listed_pins [expr {[llength $pins] > 3 ? "[lindex $pins 0] +[expr {[llength $pins] - 1}]" : [join $pins ,]}]
      puts $report [format "%-5s %-7s %-24s %-48s %5d %-34s %-20s %9.1f %9s %9s" $label $kind $listed_pins \
                      [plain [$net getName]] $ends [join [lmap {unit count} $units { expr {"$unit x$count"} }] ", "] \
                      $spread [um [expr {[info exists net_total($net)] ? $net_total($net) : 0}]] $in_west $in_east]
    }
    dict set fifo_counts $label ${kind}_pins $pins_total
  }
}
puts $report ""

puts $report "Table $table: FIFO pin nets by FIFO"
incr table
puts $report [format "%-5s %13s %13s %10s %10s  %-9s %-9s" FIFO "Control pins" "Control nets" "Tie pins" "Tie nets" \
                "West gap" "East gap"]
dict for {label counts} $fifo_counts {
  puts $report [format "%-5s %13d %13d %10d %10d  %-9s %-9s" $label [dict get $counts control_pins] [dict get $counts control] \
                  [dict get $counts tie_pins] [dict get $counts tie] {*}[dict get $counts gaps]]
}
puts $report ""

# FIFO logic, ties apart
set fifo_logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  if {[regexp {^(gen_fifo\[\d+\])} $name -> unit]} {
    if {[regexp {__conb_} [[$inst getMaster] getName]]} { append unit " ties" }
    dict lappend fifo_logic $unit $inst
  } elseif {[regexp {^(u_parser|u_transport_port)\.} $name -> unit]} {
    dict lappend fifo_logic $unit $inst
  }
}
puts $report "Table $table: placement of the FIFO logic and its neighbours (um)"
incr table
puts $report [format "%-18s %7s %10s %9s %9s %21s %21s %21s %21s" Unit Cells "Area um2" "Centre X" "Centre Y" \
                "X range" "Y range" "Middle 80% X" "Middle 80% Y"]
foreach unit [lsort [dict keys $fifo_logic]] {
  set insts [dict get $fifo_logic $unit]
  set xs {}
  set ys {}
  set area 0
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set count [llength $insts]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.1 * ($count - 1))}]
  set high [expr {int(ceil(0.9 * ($count - 1)))}]
  puts $report [format "%-18s %7d %10.1f %9.1f %9.1f %10.1f-%-10.1f %10.1f-%-10.1f %10.1f-%-10.1f %10.1f-%-10.1f" \
                  $unit $count [expr {$area / 1e6}] \
                  [um [expr {[tcl::mathop::+ {*}$xs] / $count}]] [um [expr {[tcl::mathop::+ {*}$ys] / $count}]] \
                  [um [lindex $xs 0]] [um [lindex $xs end]] [um [lindex $ys 0]] [um [lindex $ys end]] \
                  [um [lindex $xs $low]] [um [lindex $xs $high]] [um [lindex $ys $low]] [um [lindex $ys $high]]]
}
puts $report ""

# ---------------------------------------------------------------------------
# West strip
# ---------------------------------------------------------------------------
puts $report "# ---------------------------------------------------------------------------"
puts $report "# West strip"
puts $report "# ---------------------------------------------------------------------------"
set pieces [lmap name [dict keys $regions] { expr {[string match "strip *" $name] ? $name : [continue]} }]
set pieces [lsort -command {apply {{a b} {
  expr {[lindex [dict get $::regions $b] 2] - [lindex [dict get $::regions $a] 2]}
}}} $pieces]

# Cells by unit and piece
set strip_units {}
foreach piece $pieces {
  foreach inst [expr {[dict exists $cells $piece] ? [dict get $cells $piece] : {}}] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set unit [unit_of $inst]
    dict set strip_units $unit $piece [expr {([dict exists $strip_units $unit $piece] ? [dict get $strip_units $unit $piece] : 0) + $area}]
    dict set strip_units $unit count [expr {([dict exists $strip_units $unit count] ? [dict get $strip_units $unit count] : 0) + 1}]
  }
}
puts $report "Table $table: cells in the west strip by unit, area per piece (um2), pieces from north to south"
incr table
puts $report [format "%-24s %7s %10s  %s" Unit Cells "Area" [join [lmap piece $pieces { format %16s [string range $piece 6 end] }] " "]]
set strip_total 0
set strip_logic 0
foreach unit [lsort [dict keys $strip_units]] {
  set areas [lmap piece $pieces { expr {[dict exists $strip_units $unit $piece] ? [dict get $strip_units $unit $piece] : 0} }]
  set area [tcl::mathop::+ {*}$areas]
  set strip_total [expr {$strip_total + $area}]
  if {![string match (* $unit] || $unit in {"(top level)" "(spares)"}} {
    set strip_logic [expr {$strip_logic + $area}]
  }
  puts $report [format "%-24s %7d %10.1f  %s" $unit [dict get $strip_units $unit count] [expr {$area / 1e6}] \
                  [join [lmap value $areas { format %16.1f [expr {$value / 1e6}] }] " "]]
}
puts $report ""

# Wire use and area
set strip_rows 0
set strip_area 0
foreach piece $pieces {
  lassign [dict get $regions $piece] type x0 y0 x1 y1
  set strip_area [expr {$strip_area + double($x1 - $x0) * ($y1 - $y0)}]
  foreach row [expr {[dict exists $rows_in $piece] ? [dict get $rows_in $piece] : {}}] {
    lassign $row a b c d
    set strip_rows [expr {$strip_rows + double($c - $a) * ($d - $b)}]
  }
}
set strip_width [expr {$strip_east - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
puts $report "Table $table: west strip wire per layer (um), against the layer's track length over the strip"
incr table
puts $report [format "%-6s %12s %12s %14s %7s" Layer Signal Straps "Track length" Use]
foreach layer_name $layer_names {
  set signal 0
  set straps 0
  foreach piece $pieces {
    set signal [expr {$signal + $length(signal,$piece,$layer_name)}]
    set straps [expr {$straps + $length(strap,$piece,$layer_name)}]
  }
  set capacity [expr {$strip_area / $pitch($layer_name)}]
  puts $report [format "%-6s %12.1f %12.1f %14.1f %6.1f%%" $layer_name [um $signal] [um $straps] [um $capacity] \
                  [expr {100.0 * $signal / $capacity}]]
}
puts $report ""

puts $report "Table $table: west strip area (um2 unless stated)"
incr table
puts $report [format "%-52s %12.2f" "Width (um)" [um $strip_width]]
puts $report [format "%-52s %12.1f" "Strip" [expr {$strip_area / 1e6}]]
puts $report [format "%-52s %12.1f" "Rows" [expr {$strip_rows / 1e6}]]
puts $report [format "%-52s %12.1f" "Cells, taps and fill included" [expr {$strip_total / 1e6}]]
puts $report [format "%-52s %12.1f" "Logic cells (units, top level and spares)" [expr {$strip_logic / 1e6}]]
puts $report [format "%-52s %11.1f%%" "Logic over rows" [expr {$strip_rows > 0 ? 100.0 * $strip_logic / $strip_rows : 0}]]
puts $report [format "%-52s %12.2f" [format "Row width for the logic at %.0f%%, full height (um)" [expr {100 * $density}]] \
                [um [expr {$strip_logic / $density / $core_height}]]]
puts $report ""

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
puts $report "Table $table: summary (nets by kind, through signals joined across repeaters; use is the busiest"
puts $report "horizontal cut's share of the layer's tracks; routing and rows are the narrowest widths above, um)"
puts $report [format "%-20s %7s %7s %4s %7s %7s %5s %5s %6s %6s %6s %6s %9s %8s %8s" Region Width Control Tie Through \
                Signals Clock Other met2 met3 met4 Cells "Area um2" Routing Rows]
dict for {name item} $summary {
  lassign $item type width control tie through signals clock other met2 met3 met4 count area routing with_rows
  puts $report [format "%-20s %7.2f %7d %4d %7d %7d %5d %5d %5.1f%% %5.1f%% %5.1f%% %6d %9.1f %8.2f %8.2f" $name $width \
                  $control $tie $through $signals $clock $other $met2 $met3 $met4 $count $area $routing $with_rows]
}
close $report
utl::info FLW 988 "[dict size $regions] regions, $gap_count gaps, report in $::env(GAP_REPORT)"
