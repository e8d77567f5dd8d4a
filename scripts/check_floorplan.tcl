# ===========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ===========================================================================

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set sram_master    sky130_sram_2kbyte_1rw1r_32x512_8
set utilization    {52.0 58.0}
set keep_out       10.0
set macro_gap      60.0
set edge_grid      {6.9 0.8 0.3}
set corner_reach   500.0
set chain_count    16
set signal_layers  {met1 met5}
set grid_layers    {met1 met4 met5}
set supply_pins    {VPWR VGND VPB VNB vccd1 vssd1}

# ---------------------------------------------------------------------------
# Design and settings
# ---------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECKED_DEF)

set settings {}
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} { ord::dbu_to_microns $value }

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100.0 * $used / $core_area}]
lassign $utilization low high
verdict utilization [expr {$percent >= $low && $percent <= $high}] \
  [format "%.1f%% of the core (target %.0f to %.0f%%)" $percent $low $high]

# ---------------------------------------------------------------------------
# SRAM rows
# ---------------------------------------------------------------------------
verdict sram_count [expr {[llength $macros] == 12}] "[llength $macros] SRAMs"

set rows {}
foreach inst $macros {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_ys [lsort -integer [dict keys $rows]]
verdict sram_rows [expr {[llength $row_ys] == 3}] "[llength $row_ys] rows of SRAMs"

set problems {}
foreach y $row_ys {
  set members [dict get $rows $y]
  set wanted [expr {$y == [lindex $row_ys end] ? "R0" : "MX"}]
  set xs {}
  foreach inst $members {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $wanted} {
      lappend problems "[$inst getName] is [$inst getOrient], not $wanted"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend problems "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
    lassign $edge_grid pitch offset tolerance
    set miss [expr {fmod([um [$box yMax]] - $offset, $pitch)}]
    if {min($miss, $pitch - $miss) > $tolerance} {
      lappend problems [format "%s top edge %.2f um is %.2f um off the %.1f um grid" [$inst getName] [um [$box yMax]] $miss $pitch]
    }
    lappend xs [list [$box xMin] [$box xMax]]
  }
  set xs [lsort -integer -index 0 $xs]
  if {[lindex $xs end 1] != [$core xMax]} {
    lappend problems "row at [um $y] um is not flush with the east core edge"
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set gap [um [expr {[lindex $xs $i 0] - [lindex $xs [expr {$i - 1}] 1]}]]
    if {$gap < $macro_gap} {
      lappend problems "row at [um $y] um has a gap of $gap um"
    }
  }
}
if {[lindex $row_ys 0] != [$core yMin]} {
  lappend problems "south row is not flush with the south core edge"
}
set north [lindex [dict get $rows [lindex $row_ys end]] 0]
if {[[$north getBBox] yMax] != [$core yMax]} {
  lappend problems "north row is not flush with the north core edge"
}
verdict sram_placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "rows flush with the core, R0 north and MX below, gaps of $macro_gap um or more"}]

# ---------------------------------------------------------------------------
# Keep-outs and channel blockages
# ---------------------------------------------------------------------------
set margin [expr {[ord::microns_to_dbu $keep_out] - 5}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
verdict keep_out [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $keep_out um of an SRAM [lrange $intruders 0 2]"

set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set open_gaps {}
foreach y $row_ys {
  set boxes {}
  foreach inst [dict get $rows $y] { lappend boxes [$inst getBBox] }
  set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set left  [lindex $boxes [expr {$i - 1}]]
    set right [lindex $boxes $i]
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] && [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
        set covered 1
      }
    }
    if {!$covered} { lappend open_gaps "[um [$left xMax]]..[um [$right xMin]] at [um $y]" }
  }
}
verdict channel_blockages [expr {![llength $open_gaps]}] \
  [expr {[llength $open_gaps] ? "gaps without a soft blockage: $open_gaps" : "every gap between SRAMs has a soft blockage"}]

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[string match ldpc_* $name]} {
    if {[$box xMin] != [$die xMin]} { lappend misplaced "$name not on the west edge" }
  } elseif {[string match tp_* $name]} {
    if {[$box xMax] != [$die xMax]} { lappend misplaced "$name not on the east edge" }
  } else {
    set reach [ord::microns_to_dbu $corner_reach]
    if {[$box xMin] - [$die xMin] > $reach || [$box yMin] - [$die yMin] > $reach} {
      lappend misplaced "$name not at the southwest corner"
    }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] "; "] : "ldpc_* west, tp_* east, clock, reset and scan at the southwest corner"}]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set loose {}
foreach inst [concat $macros $cells] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $supply_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend loose "[$inst getName]/$pin"
    }
  }
}
verdict supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins unconnected [lrange $loose 0 2]"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid_$net $ok [expr {$ok ? "one connected grid" : $message}]
}

# ---------------------------------------------------------------------------
# Routing and grid layers
# ---------------------------------------------------------------------------
set layers [list [dict get $settings MIN_ROUTING_LAYER] [dict get $settings MAX_ROUTING_LAYER]]
verdict signal_layers [expr {$layers eq $signal_layers}] "signals route on [join $layers -]"

set found {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {max([$wire getDX], [$wire getDY]) >= [ord::microns_to_dbu 10]} {
        dict set found [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set found [lsort [dict keys $found]]
set pin_layers {}
foreach name {VDD VSS} {
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
  }
}
verdict grid_layers [expr {$found eq $grid_layers && [dict keys $pin_layers] eq {met5}}] \
  "supply straps and rails on $found, supply pins on [dict keys $pin_layers]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from its scan_in port through buffers and lockup
# latches to a flop's SCD, and on from that flop's Q, to its scan_out port.
# After routing, repair can add inverter pairs, so inverters are followed
# too and a flop or port reached through an odd number of them counts as
# inverted.
proc scan_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_} $master] || ([string match *__dlxtn_* $master] && $pin eq "D")} {
        set out [$inst findITerm X]
        if {$out eq "NULL"} { set out [$inst findITerm Q] }
        if {[$out getNet] ne "NULL"} { lappend queue [list [$out getNet] $inverted] }
      } elseif {[regexp {__(inv|clkinv)_} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [list [$out getNet] [expr {!$inverted}]] }
      }
    }
  }
  return $found
}

# Spare flops have their scan data tied and stand in no chain
set spare_pattern [expr {[info exists ::env(SPARE_CELLS)] ? $::env(SPARE_CELLS) : ""}]
set flops {}
set spare_flops 0
foreach cell $cells {
  if {[$cell findITerm SCD] eq "NULL"} continue
  if {$spare_pattern ne "" && [string match $spare_pattern [$cell getName]]} {
    incr spare_flops
    continue
  }
  dict set flops $cell 0
}
# First stages of the reset synchronizer: flops whose D reaches rst_n
# through buffers and inverters alone
set first_stages {}
set queue [list [[$block findBTerm rst_n] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [$inst findITerm SCD] ne "NULL"} {
      lappend first_stages $inst
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} { set output [$inst findITerm Y] }
      lappend queue [$output getNet]
    }
  }
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind item inverted
    if {$inverted} {
      lappend chain_faults "chain $chain reaches [expr {$kind eq "port" ? $item : [$item getName]}] inverted"
      break
    }
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends on $item" }
      break
    }
    if {![dict exists $flops $item]} {
      lappend chain_faults "chain $chain meets the spare flop [$item getName]"
      break
    }
    if {[dict get $flops $item]} {
      lappend chain_faults "chain $chain meets [$item getName] twice"
      break
    }
    dict set flops $item 1
    incr length
    set last $item
    set net [[$item findITerm Q] getNet]
  }
  lappend lengths $length
  if {$last in $first_stages} {
    lappend chain_faults "chain $chain ends on the synchronizer's first stage [$last getName]"
  }
}
set left_out [llength [lsearch -all [dict values $flops] 0]]
if {$left_out} { lappend chain_faults "$left_out scan flops are in no chain" }
if {![llength $first_stages]} { lappend chain_faults "no synchronizer first stage found behind rst_n" }
verdict scan_chains [expr {![llength $chain_faults]}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] "; "] : "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops cover all [dict size $flops] scan flops[expr {$spare_flops ? ", $spare_flops spare flops aside" : ""}]"}]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
