# ===========================================================================
# eco_clock.tcl : nearest tree leaf for a new register pin
# ===========================================================================

# Centre of an instance, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net is driven from: its driving cell, else its port
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# The net of the nearest peer pin, measured from the net's driver (a clock
# leaf buffer or a reset buffer) to the new register. Peers are
# INSTANCE/PIN names of registers that share the signal in the netlist.
proc nearest_clock_leaf {inst peers} {
  set block [ord::get_db_block]
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance ""
  set seen [dict create]
  foreach peer $peers {
    set peer_inst [$block findInst [file dirname $peer]]
    if {$peer_inst eq "NULL"} continue
    set iterm [$peer_inst findITerm [file tail $peer]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set source [net_source $net]
    if {$source eq ""} continue
    lassign $source sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 970 "no peer net for [$inst getName]"
  }
  return $best
}
