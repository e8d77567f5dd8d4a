# ===========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ===========================================================================

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
set keep_out       10.0
set aspect         1.4
set edge_grid      {6.9 0.8 0.3}
set corner_reach   500.0
set chain_count    16
set signal_layers  {met1 met5}
set grid_layers    {met1 met4 met5}
set supply_pins    {VPWR VGND VPB VNB vccd1 vssd1}

# ---------------------------------------------------------------------------
# Layout and settings
# ---------------------------------------------------------------------------
# SRAM places, blockages, regions and utilization window of the layout
set layout_file [file normalize $::env(LAYOUT_TCL)]
source $layout_file
foreach name {layout_macros layout_blockages layout_regions layout_utilization} {
  if {![info exists $name]} {
    puts "FAIL layout: $layout_file sets no $name"
    exit 1
  }
}

# The flow's settings are read through make, as the flow reads them, so
# that the layout's include and its defaults resolve as they do there.
set setting_names {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_TCL}
set config [file normalize $::env(FLOW_CONFIG)]
set printer "floorplan_settings: ; @\$(foreach name,$setting_names,echo '\$(name)=\$(\$(name))';)"
if {[catch {exec make --no-print-directory -s -f $config DESIGN_CONFIG=$config --eval $printer floorplan_settings 2>@ stderr} text]} {
  puts "FAIL settings: $config does not read"
  exit 1
}
set settings {}
foreach line [split $text \n] {
  if {[regexp {^(\w+)=(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
foreach name $setting_names {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "FAIL settings: $config gives no $name"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(CHECKED_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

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
# Outline
# ---------------------------------------------------------------------------
set problems {}
set flow_layout [file normalize [dict get $settings LAYOUT_TCL]]
if {$flow_layout ne $layout_file} {
  lappend problems "the flow's settings name $flow_layout, not $layout_file"
}
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set wanted [lmap value [dict get $settings $name] {dbu $value}]
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$found ne $wanted} {
    lappend problems "$name is [lmap value $found {um $value}], not [dict get $settings $name]"
  }
}

# Rows and sites round the outline: allow one row of height and one site
set row [lindex [$block getRows] 0]
set rounding [expr {$aspect * [um [[$row getSite] getHeight]] + [um [[$row getSite] getWidth]]}]
set width  [um [$die dx]]
set height [um [$die dy]]
if {abs($width - $aspect * $height) > $rounding} {
  lappend problems [format "%.2f x %.2f um is %.4f:1, not %.1f:1" $width $height [expr {$width / $height}] $aspect]
}
verdict outline [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : [format \
  "die %.2f x %.2f um (%.4f:1) and core as %s sets them" $width $height [expr {$width / $height}] [file tail $layout_file]]}]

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
lassign $layout_utilization low high
verdict utilization [expr {$percent >= $low && $percent <= $high}] \
  [format "%.1f%% of the core (target %.0f to %.0f%%)" $percent $low $high]

# ---------------------------------------------------------------------------
# SRAM places
# ---------------------------------------------------------------------------
# Frame banks and unit FIFOs by name, as the macro script finds them
set role_of {}
set problems {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {gen_bank\[(\d+)\]} $name -> number]} {
    dict set role_of $inst B$number
  } elseif {[regexp {gen_fifo\[(\d+)\]} $name -> number]} {
    dict set role_of $inst F$number
  } else {
    lappend problems "$name is neither a frame bank nor a unit FIFO"
  }
}
set wanted {}
foreach {role x y orientation} $layout_macros {
  dict set wanted $role [list [dbu $x] [dbu $y] $orientation]
}
set roles [lsort [dict values $role_of]]
if {$roles ne [lsort [dict keys $wanted]]} {
  lappend problems "the layout places [lsort [dict keys $wanted]], the DEF holds $roles"
}
verdict sram_count [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] SRAMs, each with a place in the layout"}]

# Each SRAM at its place and orientation in the table. The top-edge grid
# was found on SRAMs that are not turned, and is judged on those alone.
set problems {}
set gridded 0
foreach inst $macros {
  if {![dict exists $role_of $inst] || ![dict exists $wanted [dict get $role_of $inst]]} continue
  set role [dict get $role_of $inst]
  lassign [dict get $wanted $role] x y orientation
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation} {
    lappend problems [format "%s is at %.2f %.2f %s, not %.2f %.2f %s" $role \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient] [um $x] [um $y] $orientation]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend problems "$role is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$role leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "$role is off the manufacturing grid"
  }
  if {[$inst getOrient] in {R0 R180 MX MY}} {
    lassign $edge_grid pitch offset tolerance
    set miss [expr {fmod([um [$box yMax]] - $offset, $pitch)}]
    if {min($miss, $pitch - $miss) > $tolerance} {
      lappend problems [format "%s top edge %.2f um is %.2f um off the %.1f um grid" $role [um [$box yMax]] $miss $pitch]
    }
    incr gridded
  }
}
verdict sram_placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
  "every SRAM fixed at its place and orientation in [file tail $layout_file], inside the core, $gridded top edges on the [lindex $edge_grid 0] um grid"}]

# ---------------------------------------------------------------------------
# Gaps between SRAMs
# ---------------------------------------------------------------------------
# Spaces between neighbouring SRAMs, each as its width, box and the two
# SRAMs. A space inside one of the layout's standard-cell regions is a
# channel, and any other is a gap, which takes a soft blockage.
proc spaces {boxes regions} {
  set found {}
  dict for {first a} $boxes {
    dict for {second b} $boxes {
      lassign $a ax1 ay1 ax2 ay2
      lassign $b bx1 by1 bx2 by2
      if {$ax2 <= $bx1 && min($ay2, $by2) > max($ay1, $by1)} {
        set space [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
        set width [expr {$bx1 - $ax2}]
      } elseif {$ay2 <= $by1 && min($ax2, $bx2) > max($ax1, $bx1)} {
        set space [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
        set width [expr {$by1 - $ay2}]
      } else {
        continue
      }
      lassign $space x1 y1 x2 y2
      set between 0
      dict for {other c} $boxes {
        lassign $c cx1 cy1 cx2 cy2
        if {$cx1 < $x2 && $cx2 > $x1 && $cy1 < $y2 && $cy2 > $y1} { set between 1 }
      }
      if {$between} continue
      set centre_x [expr {($x1 + $x2) / 2.0}]
      set centre_y [expr {($y1 + $y2) / 2.0}]
      set channel 0
      foreach {name rx1 ry1 rx2 ry2} $regions {
        if {$centre_x > $rx1 && $centre_x < $rx2 && $centre_y > $ry1 && $centre_y < $ry2} { set channel 1 }
      }
      if {!$channel} {
        lappend found [list $width $space "$first $second"]
      }
    }
  }
  return $found
}

set sram_width  [um [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [um [[[lindex $macros 0] getMaster] getHeight]]
set table_boxes {}
foreach {role x y orientation} $layout_macros {
  lassign [list $sram_width $sram_height] dx dy
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    lassign [list $sram_height $sram_width] dx dy
  }
  dict set table_boxes $role [list $x $y [expr {$x + $dx}] [expr {$y + $dy}]]
}
set table_gaps [lsort -real -index 0 [spaces $table_boxes $layout_regions]]
set min_gap [expr {[info exists layout_min_gap] ? $layout_min_gap : [llength $table_gaps] ? [lindex $table_gaps 0 0] : 0.0}]

set placed_boxes {}
foreach inst $macros {
  if {![dict exists $role_of $inst]} continue
  set box [$inst getBBox]
  dict set placed_boxes [dict get $role_of $inst] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}]
}
set gaps [spaces $placed_boxes $layout_regions]

set problems {}
if {[llength $gaps] != [llength $table_gaps]} {
  lappend problems "[llength $gaps] gaps between SRAMs where the layout has [llength $table_gaps]"
}
foreach gap $gaps {
  lassign $gap width space pair
  if {$width < $min_gap - 0.001} {
    lappend problems [format "%s to %s is %.2f um, under %.2f um" {*}$pair $width $min_gap]
  }
}
verdict sram_gaps [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
  [format "%d gaps between SRAMs, %.2f um or more" [llength $gaps] $min_gap]}]

# ---------------------------------------------------------------------------
# Keep-outs and gap blockages
# ---------------------------------------------------------------------------
set margin [expr {[dbu $keep_out] - 5}]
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

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [expr {[$blockage isSoft] ? "soft" : "hard"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_gaps {}
foreach gap $gaps {
  lassign $gap width space pair
  lassign [lmap value $space {dbu $value}] x1 y1 x2 y2
  set covered 0
  foreach blockage $blockages {
    lassign $blockage kind bx1 by1 bx2 by2
    if {$kind eq "soft" && $bx1 <= $x1 && $bx2 >= $x2 && $by1 <= $y1 && $by2 >= $y2} {
      set covered 1
    }
  }
  if {!$covered} { lappend open_gaps [format "%s to %s" {*}$pair] }
}
set missing {}
foreach {kind x1 y1 x2 y2} $layout_blockages {
  if {[list $kind [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] ni $blockages} {
    lappend missing "$kind $x1 $y1 $x2 $y2"
  }
}
set problems {}
if {[llength $open_gaps]} { lappend problems "gaps without a soft blockage: [join $open_gaps {, }]" }
if {[llength $missing]} { lappend problems "layout blockages not in the DEF: [join $missing {, }]" }
verdict gap_blockages [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
  "every gap between SRAMs has a soft blockage, and the DEF holds the layout's [expr {[llength $layout_blockages] / 5}] blockages"}]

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
