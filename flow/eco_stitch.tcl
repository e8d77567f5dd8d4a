# ===========================================================================
# eco_stitch.tcl : new registers onto chains, clock and reset leaves
# ===========================================================================

source [file join $::env(FLOW_DIR) eco_clock.tcl]

set block [ord::get_db_block]
set eco_cells {}
set eco_endpoints {}
set eco_tree_pins {}
source $::env(ECO_EDITS)
set stitch_log [open $::env(ECO_CHANGED) a]

# ---------------------------------------------------------------------------
# Chains of the start layout
# ---------------------------------------------------------------------------
set chains [dict create]
set members {}
set report [open $::env(ECO_CHAINS_IN) r]
gets $report header
while {[gets $report line] >= 0} {
  lassign [split $line \t] chain position name root
  dict lappend chains $chain [list $name $root]
  lappend members $name
}
close $report

# ---------------------------------------------------------------------------
# Clock, reset and scan enable from the nearest leaf
# ---------------------------------------------------------------------------
# Each new register hangs on the leaf of its own clock, and on the reset
# and scan enable nets, that lie nearest. No tree cell is added or moved.
set scan_enables {}
foreach name $members {
  lappend scan_enables "$name/SCE"
}

set new_registers {}
foreach entry $eco_cells {
  if {[lindex $entry 0] eq "register"} {
    lappend new_registers [lindex $entry 1]
  }
}

foreach entry $eco_tree_pins {
  lassign $entry name pin peers
  set inst [$block findInst $name]
  set net [nearest_clock_leaf $inst $peers]
  [$inst findITerm $pin] connect $net
  puts $stitch_log "loaded_net\t[$net getName]\t$name/$pin"
}
foreach name $new_registers {
  set inst [$block findInst $name]
  set net [nearest_clock_leaf $inst $scan_enables]
  [$inst findITerm SCE] connect $net
  puts $stitch_log "loaded_net\t[$net getName]\t$name/SCE"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A new register enters its nearest chain just ahead of the nearest member:
# it takes over that member's scan input and feeds it in turn.
foreach name $new_registers {
  set inst [$block findInst $name]
  lassign [inst_centre $inst] x y
  set best ""
  foreach member $members {
    lassign [inst_centre [$block findInst $member]] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  set follower [$block findInst $best]
  set scan_in [$follower findITerm SCD]
  set upstream [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SCD] connect $upstream
  set q [[$inst findITerm Q] getNet]
  $scan_in connect $q
  puts $stitch_log "loaded_net\t[$upstream getName]\t$name/SCD"
  puts $stitch_log "unloaded_net\t[$upstream getName]\t$best/SCD"
  puts $stitch_log "loaded_net\t[$q getName]\t$best/SCD"

  dict for {chain list} $chains {
    set index [lsearch -index 0 -exact $list $best]
    if {$index < 0} continue
    set root [lindex $list $index 1]
    dict set chains $chain [linsert $list $index [list $name $root]]
    utl::info FLW 971 "$name enters chain $chain ahead of $best, [format %.1f [expr {$best_distance / 1000.0}]] um away"
  }
  lappend members $name
}

set report [open $::env(ECO_CHAINS_OUT) w]
puts $report "chain\tposition\tinstance\tclock_root"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $report "$chain\t$position\t[lindex $member 0]\t[lindex $member 1]"
    incr position
  }
}
close $report
close $stitch_log
