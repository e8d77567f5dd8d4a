# ===========================================================================
# metal_route.tcl : spare cell connections and routing of changed nets
# ===========================================================================

read_db $::env(ECO_INPUT)
set eco_stage m2
source $::env(FLOW_DIR)/eco_record.tcl
note "input $::env(ECO_INPUT)"
close [open $::env(ECO_CHANGED) w]

set metal_cells {}
set metal_endpoints {}
source $::env(METAL_EDITS)
note "edits $::env(METAL_EDITS): [llength $metal_cells] spare cells, [llength $metal_endpoints] endpoints"

# ---------------------------------------------------------------------------
# Held layout
# ---------------------------------------------------------------------------
# Every cell stays where it is. Every wire is held as fixed metal, so that
# the router draws around it, and gets its own state back at the end.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    odb::dbBoolProperty_create $inst eco_locked 1
  }
}
set start_fixed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    odb::dbBoolProperty_create $net eco_fixed 1
    incr start_fixed
  }
}
note "start wires held: $start_fixed"

proc cell_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_box $inst]
}

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------
# A used spare leaves its cluster's tie nets and loses dont_touch. The tie
# nets keep dont_touch for the spares that remain.
set before [snapshot]
set touched {}

proc change_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    note "new net $name"
  }
  dict set ::touched $name $net
  return $net
}

foreach cell $metal_cells {
  lassign $cell name master pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    note "error: spare $name ($master) is not in the start layout"
    exit 1
  }
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term disconnect
    $net setDoNotTouch $held
    dict set touched [$net getName] $net
  }
  dict for {pin net_name} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      note "error: $name has no pin $pin"
      exit 1
    }
    set net [change_net $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $held
    append_change connected_pin $name/$pin $net_name
    note "connect $name/$pin $net_name"
  }
  append_change used_spare $name $master
}

foreach endpoint $metal_endpoints {
  lassign $endpoint name pin net_name old_name
  set term [[$block findInst $name] findITerm $pin]
  if {[[$term getNet] getName] ne $old_name} {
    note "error: $name/$pin is on [[$term getNet] getName], not $old_name"
    exit 1
  }
  dict set touched $old_name [$term getNet]
  $term disconnect
  $term connect [change_net $net_name]
  append_change connected_pin $name/$pin "$net_name (was $old_name)"
  note "connect $name/$pin $net_name (was $old_name)"
}

# A start gate whose output the change leaves without loads stays placed,
# with its inputs connected
set unloaded {}
dict for {name net} $touched {
  set loads 0
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
    } else {
      incr loads
    }
  }
  if {$driver ne "" && !$loads && ![llength [$net getBTerms]] && ![string match spare_* $driver]} {
    lappend unloaded $driver
    append_change unloaded_gate $driver $name
  }
}
note "start gates left without loads: [expr {[llength $unloaded] ? $unloaded : "none"}]"

foreach item [difference $before] {
  append_change {*}$item
}
note "connections changed: [count_kinds [difference $before]]"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Only touched nets lose their wires. Their new routes stay on met1 to met3,
# so that via3 and the layers above keep release 2.1's masks.
proc wire_summary {wire} {
  set box [$wire getBBox]
  list [$wire length] [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc wire_record {} {
  set record {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $::touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set record [$net getName] [wire_summary $wire]
    }
  }
  return $record
}
set wires_before [wire_record]

set routed {}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set routed $name $net
  }
}
note "nets to route: [dict size $routed] ([dict size $touched] touched)"

source $::env(FLOW_DIR)/global_route.tcl
set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -start_incremental
dict for {name net} $touched {
  release_wire $net
}
global_route -end_incremental

set drc_report [file join $::env(ECO_WORK) m2_drc.rpt]
file delete -force $drc_report
detailed_route -bottom_routing_layer $::env(METAL_BOTTOM_LAYER) -top_routing_layer $::env(METAL_TOP_LAYER) \
  -output_drc $drc_report -verbose 1 -bridge_antennas

set violations [check_antennas -report_file [file join $::env(ECO_WORK) m2_antenna.rpt]]
note "antenna violations: $violations"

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
set failed 0
set unrouted {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  } else {
    append_change rerouted_net $name
    note "rerouted $name [llength [net_pins $net]] pins, [format %.1f [ord::dbu_to_microns [[$net getWire] getLength]]] um"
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

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_box $inst]} {
    lappend moved $name
  }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $cells_before]} {
  note "error: [llength $moved] cells moved, resized or added: [lrange $moved 0 9]"
  set failed 1
}
if {$markers > 0} {
  note "error: the router leaves $markers violations, see $drc_report"
  set failed 1
}
if {$violations > 0} {
  note "error: $violations antenna violations remain"
  set failed 1
}
if {[llength $unrouted]} {
  note "error: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
  set failed 1
}
if {[llength $differ]} {
  note "error: the wires of [llength $differ] held nets have changed: [lrange $differ 0 9]"
  set failed 1
}

# Held cells and wires get their own state back
foreach inst [$block getInsts] {
  set property [odb::dbBoolProperty_find $inst eco_locked]
  if {$property eq "NULL"} continue
  $inst setPlacementStatus PLACED
  odb::dbProperty_destroy $property
}
foreach net [$block getNets] {
  set property [odb::dbBoolProperty_find $net eco_fixed]
  if {$property eq "NULL"} continue
  $net setWireType ROUTED
  odb::dbProperty_destroy $property
}

if {$failed} {
  write_db [file rootname $::env(ECO_OUTPUT)].failed.odb
  exit 1
}

write_db $::env(ECO_OUTPUT)
note "output $::env(ECO_OUTPUT)"

set log [open $::env(ECO_CHANGES_LOG) w]
foreach item [read_changes $::env(ECO_CHANGED)] {
  puts $log [join $item \t]
}
close $log
finish
