# ===========================================================================
# eco_route.tcl : ECO routing of changed nets, then fill
# ===========================================================================

read_db $::env(ECO_INPUT)
set eco_stage e4
source $::env(FLOW_DIR)/eco_record.tcl
note "input $::env(ECO_INPUT)"

copy_changes $::env(ECO_CHANGED_IN) e3
set changes [read_changes $::env(ECO_CHANGED)]

# ---------------------------------------------------------------------------
# Nets to route
# ---------------------------------------------------------------------------
# New and changed nets, and every net on a cell that is new or was resized,
# since its pins may stand elsewhere
set touched {}
foreach name [dict keys [names_of $changes $net_kinds]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach name [dict keys [names_of $changes {added_cell added_register resized_cell resized_eco_cell}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Nets of one pin or none need no wire
set routed {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set routed $name $net
  }
}
note "nets to route: [dict size $routed] ([dict size $touched] new and changed)"

# ---------------------------------------------------------------------------
# Wires of the other nets
# ---------------------------------------------------------------------------
# Every other routed net keeps its wire exactly. Each is summed up by its
# shape count, length and box, and the nets whose box meets that of a
# rerouted net, which the router may push aside, by their full encoding.
proc wire_summary {wire} {
  set box [$wire getBBox]
  list [$wire length] [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc wire_encoding {wire} {
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set regions {}
dict for {name net} $routed {
  set box [$net getTermBBox]
  lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc near_region {wire} {
  set box [$wire getBBox]
  foreach region $::regions {
    lassign $region x0 y0 x1 y1
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
      return 1
    }
  }
  return 0
}

proc wire_record {} {
  set record {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $::touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set record [$net getName] [wire_summary $wire]
    if {[dict exists $::neighbours [$net getName]] || [near_region $wire]} {
      dict set ::neighbours [$net getName] 1
      dict lappend record [$net getName] [wire_encoding $wire]
    }
  }
  return $record
}

set neighbours {}
set wires_before [wire_record]
note "wires kept: [dict size $wires_before] nets, [dict size $neighbours] of them beside rerouted nets"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The global router updates the routes of the nets whose wires are taken
# away within its session. The detailed router draws only what has no wire,
# around the other wires, which stand fixed since placement.
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental
dict for {name net} $touched {
  release_wire $net
}
global_route -end_incremental

set unguided {}
dict for {name net} $routed {
  if {![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  note "error: no global route for [llength $unguided] nets: [lrange $unguided 0 9]"
  exit 1
}

# The router cures antennas with metal bridges alone. Left to itself it
# also hangs load gates with open outputs on long nets.
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set top_layer    $::env(ECO_TOP_LAYER)
set drc_report   [file join $::env(ECO_WORK) e4_drc.rpt]
set before [snapshot]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_report -verbose 1 -bridge_antennas

# Diodes where bridges were not enough
for {set round 1} {1} {incr round} {
  set violations [check_antennas -report_file [file join $::env(ECO_WORK) e4_antenna_$round.rpt]]
  note "antenna check $round: $violations violations"
  if {$violations == 0 || $round > 3} break
  repair_antennas $::env(ECO_DIODE) -ratio_margin 30
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1 -bridge_antennas
}

# Cells that routing added, and the nets that they changed
foreach item [difference $before] {
  lassign $item kind name detail
  if {$kind in {added_cell removed_cell resized_cell}} {
    note "$kind $name $detail"
  }
  append_change $kind $name $detail
  if {[string match *_net $kind] && $kind ne "removed_net" && [$block findNet $name] ne "NULL"} {
    dict set routed $name [$block findNet $name]
  }
}

# The router writes its report also when it is empty
if {![file exists $drc_report]} {
  note "error: the router wrote no report $drc_report"
  exit 1
}
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
note "router violations: $markers"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set unrouted {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  } else {
    append_change rerouted_net $name
  }
}

set wires_after [wire_record]
set differ {}
dict for {name summary} $wires_before {
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $summary} {
    lappend differ $name
  }
}
note "wires kept: [expr {[dict size $wires_before] - [llength $differ]}] of [dict size $wires_before] nets unchanged"

set failed 0
if {$markers > 0} {
  note "error: the router leaves $markers violations, see $drc_report"
  set failed 1
}
if {[llength $unrouted]} {
  note "error: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
  set failed 1
}
if {[llength $differ]} {
  note "error: the wires of [llength $differ] nets that were to stay have changed: [lrange $differ 0 9]"
  set failed 1
}
if {$failed} {
  write_db [file rootname $::env(ECO_OUTPUT)].failed.odb
  exit 1
}

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
# Cells and wires held for the stage get their own state back
set unlocked 0
foreach inst [$block getInsts] {
  set property [odb::dbBoolProperty_find $inst eco_locked]
  if {$property eq "NULL"} continue
  $inst setPlacementStatus PLACED
  odb::dbProperty_destroy $property
  incr unlocked
}
set released 0
foreach net [$block getNets] {
  set property [odb::dbBoolProperty_find $net eco_fixed]
  if {$property eq "NULL"} continue
  $net setWireType ROUTED
  odb::dbProperty_destroy $property
  incr released
}
note "placed state given back to $unlocked cells, routed state to $released wires"

# The routing settings bring the flow's padding, which the start layout's
# fill did not keep
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
write_db $::env(ECO_OUTPUT)
note "output $::env(ECO_OUTPUT)"

# The stage's log keeps the cells added, removed and resized since
# route_11 and the nets rerouted
set log [open $::env(ECO_CHANGES_LOG) w]
foreach item [read_changes $::env(ECO_CHANGED)] {
  lassign $item kind name detail stage
  if {$kind in {added_cell added_register removed_cell resized_cell removed_eco_cell resized_eco_cell rerouted_net}} {
    puts $log [join [list $kind $name $detail $stage] \t]
  }
}
close $log
note "changes log $::env(ECO_CHANGES_LOG)"
finish
