# ===========================================================================
# check_views.tcl : abstract and timing models read back
# ===========================================================================

set top      $::env(VIEWS_TOP)
set report   [open $::env(VIEWS_CHECK_REPORT) w]
set failures {}

proc fail {message} {
  global failures report
  lappend failures $message
  puts $report "FAIL $message"
}

# ---------------------------------------------------------------------------
# Pins of the final layout
# ---------------------------------------------------------------------------
set signals {}
set supplies {}
set file [open $::env(VIEWS_PINS)]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "die"} {
    set die [lrange $fields 1 4]
    continue
  }
  lassign $fields name direction use edge order layer x1 y1 x2 y2
  if {$use in {POWER GROUND}} {
    dict lappend supplies $name [list $layer $x1 $y1 $x2 $y2]
  } else {
    dict set signals $name [list $direction $layer [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }
}
close $file

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)

set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $top]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  fail "the abstract has no macro $top"
} else {
  proc um {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
  lassign $die die_x1 die_y1 die_x2 die_y2
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {abs($width - ($die_x2 - $die_x1)) > 0.001 || abs($height - ($die_y2 - $die_y1)) > 0.001} {
    fail "abstract size $width x $height um, layout $die_x2 x $die_y2 um"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "abstract class [$master getType], not BLOCK"
  }

  # Signal pins: direction, and a shape on the layout's layer at its centre
  set seen {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
                           [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
      }
      set drawn [lmap box [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}] {
        format "%s %.3f %.3f %.3f %.3f" {*}$box
      }]
      if {[lsort $boxes] ne [lsort $drawn]} {
        fail "supply pin $name has [llength $boxes] shapes, [llength $drawn] in the layout, or they differ"
      }
      dict set seen $name 1
      continue
    }
    if {![dict exists $signals $name]} {
      fail "pin $name is not in the layout"
      continue
    }
    dict set seen $name 1
    lassign [dict get $signals $name] direction layer x y
    if {[$mterm getIoType] ne $direction} {
      fail "pin $name is [$mterm getIoType], the layout has $direction"
    }
    set hit 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer
            && [um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]} {
          set hit 1
        }
      }
    }
    if {!$hit} {
      fail "pin $name has no $layer shape at ($x, $y)"
    }
  }
  foreach name [concat [dict keys $signals] [dict keys $supplies]] {
    if {![dict exists $seen $name]} {
      fail "layout pin $name is missing from the abstract"
    }
  }

  # Obstructions close every routing layer over the core
  set centre_x [expr {($die_x1 + $die_x2) / 2}]
  set centre_y [expr {($die_y1 + $die_y2) / 2}]
  set closed {}
  foreach box [$master getObstructions] {
    if {[um [$box xMin]] <= $centre_x && $centre_x <= [um [$box xMax]] && [um [$box yMin]] <= $centre_y && $centre_y <= [um [$box yMax]]} {
      dict set closed [[$box getTechLayer] getName] 1
    }
  }
  foreach layer $::env(VIEWS_OBS_LAYERS) {
    if {![dict exists $closed $layer]} {
      fail "the abstract leaves $layer open over the core"
    }
  }
  puts $report [format "abstract  %s: %.1f x %.1f um, %d signal and %d supply pins, obstructions on %s" \
                  [file tail $::env(VIEWS_LEF)] $width $height [dict size $signals] [dict size $supplies] \
                  [join [lsort [dict keys $closed]] " "]]
}

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# Every LDPC and transport input has setup and hold, every output an arc
# from the root clock, and the forwarded clocks an arc of their own.
set root $::env(VIEWS_ROOT_CLOCK)
foreach lib_file $::env(VIEWS_MODELS) {
  regexp {_((ss|tt|ff)_[^_]+_[0-9]v[0-9]+)\.lib$} [file tail $lib_file] -> corner
  set text [read [set file [open $lib_file]]]
  close $file
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  if {[format %.2f $voltage] ne [string map {v .} [lindex [split $corner _] end]]} {
    fail "[file tail $lib_file] is at $voltage V, not at its corner $corner"
  }

  regexp {library\s*\(\s*"?([^")]+)"?\s*\)} $text -> library
  read_liberty $lib_file
  set cell [get_lib_cells $library/$top]
  set arcs {}
  foreach arc [lindex [get_timing_edges -of_objects $cell] 0] {
    # Clock tree arcs have no related pin
    set from [$arc from]
    dict lappend arcs [[$arc to] name] [list [expr {$from eq "NULL" ? "-" : [$from name]}] [$arc role]]
  }

  puts $report ""
  puts $report "model     [file tail $lib_file]: [llength [lindex [get_timing_edges -of_objects $cell] 0]] arc groups"
  foreach port [lsort -dictionary [lmap port [get_lib_pins $library/$top/*] { get_name $port }]] {
    if {![string match ldpc_* $port] && ![string match tp_* $port]} continue
    # A bus is listed bit by bit
    if {[llength [get_lib_pins -quiet $library/$top/$port\[*\]]]} continue
    set direction [get_property [get_lib_pins $library/$top/$port] direction]
    set listed [expr {[dict exists $arcs $port] ? [lsort -unique [dict get $arcs $port]] : {}}]
    puts $report [format "  %-16s %-6s %s" $port $direction [join [lmap arc $listed { join $arc " " }] ", "]]

    if {$direction eq "input"} {
      foreach role {setup hold} {
        if {[lsearch -exact $listed [list $root $role]] < 0} {
          fail "[file tail $lib_file]: input $port has no $role arc from $root"
        }
      }
    } elseif {![llength [lsearch -all -index 0 $listed $root]]} {
      fail "[file tail $lib_file]: output $port has no arc from $root"
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts $report ""
puts $report "VIEWS CHECK [expr {[llength $failures] ? "FAIL" : "PASS"}]: [llength $failures] failures"
close $report
exit [expr {[llength $failures] ? 1 : 0}]
