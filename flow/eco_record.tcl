# ===========================================================================
# eco_record.tcl : change lists and logs of the ECO stage
# ===========================================================================

# A change list holds one item a line: kind, name, detail and the
# sub-stage that made it, separated by tabs. The netlist edit writes the
# first list without the sub-stage. Each later sub-stage copies the list of
# the one before into its own (ECO_CHANGED), to which it and the scripts
# that it sources append, so that the last list names every new and changed
# cell and net since route_11.

set eco_started [clock milliseconds]
set block       [ord::get_db_block]
set eco_log     [open $::env(ECO_LOG) w]

proc note {text} {
  puts $::eco_log $text
  flush $::eco_log
  puts "ECO: $text"
}

proc read_changes {path} {
  set items {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] kind name detail stage
    lappend items [list $kind $name $detail $stage]
  }
  close $file
  return $items
}

# Copies list $from to ECO_CHANGED, and gives lines without a sub-stage
# the name $stage
proc copy_changes {from stage} {
  set file [open $::env(ECO_CHANGED) w]
  foreach item [read_changes $from] {
    lassign $item kind name detail old_stage
    puts $file [join [list $kind $name $detail [expr {$old_stage eq "" ? $stage : $old_stage}]] \t]
  }
  close $file
}

proc append_change {kind name {detail ""}} {
  set file [open $::env(ECO_CHANGED) a]
  puts $file [join [list $kind $name $detail $::eco_stage] \t]
  close $file
}

# Names of the items of the given kinds
proc names_of {items kinds} {
  set names {}
  foreach item $items {
    if {[lindex $item 0] in $kinds} {
      dict set names [lindex $item 1] 1
    }
  }
  return $names
}

# Nets whose pins changed since route_11, and those that are new
set net_kinds {added_net loaded_net unloaded_net changed_net}

# ---------------------------------------------------------------------------
# Netlist snapshots
# ---------------------------------------------------------------------------
# Fill, taps and antenna diodes of the start layout hold no logic and are
# left out.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

proc is_physical {inst} {
  expr {[[$inst getMaster] getType] in $::physical_types}
}

proc net_pins {net} {
  set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  lsort $pins
}

proc snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[is_physical $inst]} continue
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_pins $net]
  }
  list $cells $nets
}

# Items {kind name detail} of what changed since snapshot $before. A cell
# that an earlier sub-stage added and this one resized or removed is a
# resized_eco_cell or removed_eco_cell, since route_11 never held it.
proc difference {before {added_earlier {}}} {
  lassign $before cells_before nets_before
  lassign [snapshot] cells_after nets_after
  set items {}
  dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
      lappend items [list added_cell $name $master]
    } elseif {[dict get $cells_before $name] ne $master} {
      set kind [expr {[dict exists $added_earlier $name] ? "resized_eco_cell" : "resized_cell"}]
      lappend items [list $kind $name "[dict get $cells_before $name] $master"]
    }
  }
  dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
      set kind [expr {[dict exists $added_earlier $name] ? "removed_eco_cell" : "removed_cell"}]
      lappend items [list $kind $name $master]
    }
  }
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name]} {
      lappend items [list added_net $name]
    } elseif {[dict get $nets_before $name] ne $pins} {
      lappend items [list changed_net $name]
    }
  }
  dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} {
      lappend items [list removed_net $name]
    }
  }
  return $items
}

# Takes away the wire of a changed net, which no longer matches its pins
proc release_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set property [odb::dbBoolProperty_find $net eco_fixed]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
  $net setWireType ROUTED
}

proc count_kinds {items} {
  set counts {}
  foreach item $items {
    dict incr counts [lindex $item 0]
  }
  expr {[dict size $counts] ? $counts : "none"}
}

proc finish {} {
  note [format "wall time %.1f s" [expr {([clock milliseconds] - $::eco_started) / 1000.0}]]
  close $::eco_log
}
