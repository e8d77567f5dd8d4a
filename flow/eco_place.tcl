# ===========================================================================
# eco_place.tcl : ECO placement of new cells beside locked start cells
# ===========================================================================

read_db $::env(ECO_INPUT)
set eco_stage e2
source $::env(FLOW_DIR)/eco_record.tcl
note "input $::env(ECO_INPUT)"

if {![file exists $::env(ECO_CHANGED_IN)]} {
  note "error: the netlist edit's change list $::env(ECO_CHANGED_IN) is missing"
  exit 1
}
copy_changes $::env(ECO_CHANGED_IN) e1
note "netlist changes: $::env(ECO_CHANGED_IN)"
set changes [read_changes $::env(ECO_CHANGED)]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Every fill cell goes, not only those under the new cells. The repair
# buffers millimetre nets wherever it finds room along them, so the fill in
# its way is not known here. The frozen placement check compares the cells
# that hold logic, and only its base-layer check counts fill. Fill is
# placed again after routing.
set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill_count
  }
}
remove_fillers
note "fill removed: $fill_count cells"

# ---------------------------------------------------------------------------
# Locks
# ---------------------------------------------------------------------------
# Start cells are locked and start wires held as fixed metal until the
# routing sub-stage gives them back their own state, which the properties
# eco_locked and eco_fixed mark. Legalization then keeps new cells off
# sites whose pins the old wires shut in, and the router draws around
# those wires instead of pushing them aside.
proc lock {inst} {
  $inst setPlacementStatus LOCKED
  odb::dbBoolProperty_create $inst eco_locked 1
}

set start_locked 0
set new_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lock $inst
    incr start_locked
  }
}

set changed_nets [names_of $changes $net_kinds]
set start_fixed 0
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[dict exists $changed_nets [$net getName]]} {
    release_wire $net
    incr released
  } elseif {[$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    odb::dbBoolProperty_create $net eco_fixed 1
    incr start_fixed
  }
}
note "start cells locked: $start_locked, start wires fixed: $start_fixed, wires of changed nets taken away: $released"
note "new cells to place: [llength $new_cells]"

# A cell left unplaced but missing from the list is added to it, so that
# the later sub-stages repair it and route its nets
set listed [names_of $changes {added_cell added_register}]
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $listed $name]} {
    note "warning: $name is not placed but not listed as added, now listed"
    append_change added_cell $name [[$inst getMaster] getName]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        append_change changed_net [$net getName]
        release_wire $net
      }
    }
  }
  dict unset listed $name
}
foreach name [dict keys $listed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    note "warning: added cell $name is not in the database"
  } else {
    note "warning: added cell $name is placed already and is left where it is"
  }
}

# ---------------------------------------------------------------------------
# Centroids
# ---------------------------------------------------------------------------
# Each new cell goes to the mean of the pins that it connects to: the
# driver of each input and the loads of each output. Nets of more than
# ECO_PLACE_MAX_PINS pins (resets, scan enable, clocks) are left out, since
# their trees reach the cell wherever it stands. New cells beside new cells
# take each other's last estimate, and a few rounds settle them.
set max_pins $::env(ECO_PLACE_MAX_PINS)
set estimate {}

proc pin_points {inst} {
  set points {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::max_pins} continue
    set output [$term isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} continue
      set other_inst [$other getInst]
      if {[$other_inst isPlaced]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend points [list $x $y]
        }
      } elseif {[dict exists $::estimate [$other_inst getName]]} {
        lappend points [dict get $::estimate [$other_inst getName]]
      }
    }
    foreach port [$net getBTerms] {
      set port_input [expr {[$port getIoType] eq "INPUT"}]
      if {$output == $port_input} continue
      lassign [$port getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

for {set round 1} {$round <= 20} {incr round} {
  set moved 0
  foreach inst $new_cells {
    set points [pin_points $inst]
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set name [$inst getName]
    if {[dict exists $estimate $name]} {
      lassign [dict get $estimate $name] old_x old_y
      set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
    } else {
      set moved inf
    }
    dict set estimate $name [list $x $y]
  }
  if {$moved < [$block getDbUnitsPerMicron]} break
}
note "centroids settled after $round rounds"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set unplaced {}
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $estimate $name]} {
    lappend unplaced $name
    continue
  }
  lassign [dict get $estimate $name] x y
  set master [$inst getMaster]
  set left   [expr {round($x - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y - [$master getHeight] / 2.0)}]
  set left   [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
  dict set estimate $name [list $left $bottom]
  $inst setOrient R0
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}
if {[llength $unplaced]} {
  note "error: no placed pin to place these by: $unplaced"
  exit 1
}

# Only the new cells are free to move. The flow's padding holds for this
# legalization alone, since start cells that abut tie cells fail a
# placement check under it.
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0

set units [$block getDbUnitsPerMicron]
set total 0.0
set worst 0.0
set worst_name ""
set report [open [file join $::env(ECO_WORK) e2_place.rpt] w]
puts $report [format "%-60s %-28s %10s %10s %10s %10s %9s" cell master centroid_x centroid_y x_um y_um moved_um]
foreach inst $new_cells {
  set name [$inst getName]
  lassign [dict get $estimate $name] left bottom
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $left) + abs($y - $bottom)) / double($units)}]
  set total [expr {$total + $distance}]
  if {$distance >= $worst} {
    set worst $distance
    set worst_name $name
  }
  puts $report [format "%-60s %-28s %10.3f %10.3f %10.3f %10.3f %9.3f" $name [[$inst getMaster] getName] \
    [expr {$left / double($units)}] [expr {$bottom / double($units)}] \
    [expr {$x / double($units)}] [expr {$y / double($units)}] $distance]
  lock $inst
}
close $report
if {[llength $new_cells]} {
  note [format "placed %d new cells: legalization moved them %.2f um on average, at most %.2f um (%s)" \
    [llength $new_cells] [expr {$total / [llength $new_cells]}] $worst $worst_name]
}
check_placement

# ---------------------------------------------------------------------------
# Scan, clocks and spares
# ---------------------------------------------------------------------------
# The new cells stand locked with the start cells. The scripts below get
# their names in eco_new_cells, and each cell that they place is locked
# after them.
set eco_new_cells [lmap inst $new_cells { $inst getName }]

proc run_script {path what} {
  if {![file exists $path]} {
    note "$what: $path does not exist, not sourced"
    return
  }
  note "$what: sourcing $path"
  set before [snapshot]
  uplevel #0 [list source $path]
  set items [difference $before]
  note "$what: [count_kinds $items]"

  # The script lists its own changes. What it left out is added here.
  set listed [read_changes $::env(ECO_CHANGED)]
  set cells [names_of $listed {added_cell added_register removed_cell resized_cell}]
  set nets  [names_of $listed [concat $::net_kinds removed_net]]
  foreach item $items {
    lassign $item kind name detail
    if {[string match *_net $kind] ? [dict exists $nets $name] : [dict exists $cells $name]} continue
    note "$what: $kind $name not listed by the script, added"
    append_change $kind $name $detail
    if {[string match *_net $kind]} {
      dict set nets $name 1
    }
  }
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      release_wire $net
    }
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lock $inst
    }
  }
}
run_script $::env(ECO_STITCH_TCL) "scan and clock hookup"
run_script $::env(ECO_SPARES_TCL) "spare cells"

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  note "error: cells left unplaced: [lrange $unplaced 0 19]"
  exit 1
}
check_placement

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
write_db $::env(ECO_OUTPUT)
note "output $::env(ECO_OUTPUT)"
finish
