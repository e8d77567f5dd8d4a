# ===========================================================================
# eco_repair.tcl : ECO repair of new and changed cells and nets
# ===========================================================================

set corners $::env(ECO_CORNERS)
set modes   $::env(ECO_MODES)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
set eco_stage e3
source $::env(FLOW_DIR)/eco_record.tcl
note "input $::env(ECO_INPUT)"

copy_changes $::env(ECO_CHANGED_IN) e2
set changes [read_changes $::env(ECO_CHANGED)]

# ---------------------------------------------------------------------------
# New and changed objects
# ---------------------------------------------------------------------------
# Spare cells arrive under dont_touch and stay out of the repair
set free_cells {}
foreach name [dict keys [names_of $changes {added_cell added_register}]] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    dict set free_cells $name $inst
  }
}
set free_nets {}
foreach name [dict keys [names_of $changes $net_kinds]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    dict set free_nets $name $net
  }
}
note "free to repair: [dict size $free_cells] new cells, [dict size $free_nets] new and changed nets"

# ---------------------------------------------------------------------------
# Modes and scenes
# ---------------------------------------------------------------------------
foreach mode $modes {
  set_mode $mode
}
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(ECO_LIBS_$corner)
    lappend scenes ${mode}_$corner
  }
}
note "scenes: $scenes"

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Every net is estimated from the placement first. The extraction of
# route_11 then replaces the estimate on every net but the new and changed
# ones, whose sections are taken out of a copy of each file, because their
# old wires no longer match their pins.
source $::env(FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement

set stale {}
foreach name [dict keys [names_of $changes [concat $net_kinds removed_net]]] {
  dict set stale [string map {\\ {}} $name] 1
}

proc filter_spef {from to} {
  set input [open $from]
  set output [open $to w]
  set indices {}
  set skip 0
  set dropped 0
  while {[gets $input line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      if {[dict exists $indices [lindex $line 1]]} {
        set skip 1
        incr dropped
        continue
      }
    } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      if {[dict exists $::stale [string map {\\ {}} $name]]} {
        dict set indices $index 1
      }
    }
    puts $output $line
  }
  close $input
  close $output
  return $dropped
}

foreach corner $corners {
  set spef [file join $::env(ECO_WORK) e3_$corner.spef]
  set dropped [filter_spef $::env(ECO_SPEF_$corner) $spef]
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $spef
  }
  note "parasitics $corner: $::env(ECO_SPEF_$corner) less $dropped changed nets, which keep their estimates"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The scan port budgets follow the mean clock arrival, so the constraints
# are read after the parasitics, as in the release's own timing repair.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $::env(ECO_SDC_$mode)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use $::env(ECO_DONT_USE)

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# The design's worst slack in each scene, and the worst of the paths
# through new and changed nets
proc eco_slack {delay scene} {
  set worst ""
  set nets [get_nets -quiet [dict keys $::free_nets]]
  if {![llength $nets]} {
    return "-"
  }
  foreach end [find_timing_paths -through $nets -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? "-" : [format %.3f $worst]}
}

proc report_slack {stage} {
  foreach scene $::scenes {
    note [format "slack %-6s %-20s setup %7.3f ns (new paths %7s)  hold %7.3f ns (new paths %7s)  tns %8.3f / %8.3f ns" \
      $stage $scene [worst_slack -max -scene $scene] [eco_slack max $scene] \
      [worst_slack -min -scene $scene] [eco_slack min $scene] \
      [total_negative_slack -max -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

proc report_limits {stage} {
  set report [file join $::env(ECO_WORK) e3_limits_$stage.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  note "limits $stage: [regexp -all -line {\(VIOLATED\)} $text] violations, see $report"
}

report_slack before
report_limits before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Everything else is held under dont_touch, which is lifted again before
# the database is written, and the new cells are unlocked so that
# legalization can make room for larger sizes and buffers.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $free_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $free_nets [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
dict for {name inst} $free_cells {
  $inst setPlacementStatus PLACED
}
note "held under dont_touch: [llength $held_cells] cells, [llength $held_nets] nets"

set before [snapshot]
set added_earlier [names_of $changes {added_cell added_register}]

# ---------------------------------------------------------------------------
# Load isolation
# ---------------------------------------------------------------------------
# A start net that gained far new loads gets a buffer beside its driver for
# those loads alone. Buffered as a whole, it would put the buffer, and the
# wire to the new loads, in front of the start loads, whose paths are held.
set units    [$block getDbUnitsPerMicron]
set distance [expr {$::env(ECO_ISOLATE_DISTANCE) * $units}]
set buffer   [[ord::get_db] findMaster $::env(ECO_ISOLATE_BUFFER)]
set isolated 0
dict for {name net} $free_nets {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set start_loads 0
  set new_loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[dict exists $free_cells [[$term getInst] getName]]} {
      lappend new_loads $term
    } else {
      incr start_loads
    }
  }
  if {$driver eq "" || [dict exists $free_cells [[$driver getInst] getName]]} continue
  if {!$start_loads || ![llength $new_loads] || [llength [$net getBTerms]]} continue
  lassign [$driver getAvgXY] found x y
  set far 0
  foreach term $new_loads {
    lassign [$term getAvgXY] found load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $distance} {
      set far 1
    }
  }
  if {!$far} continue

  incr isolated
  set prefix [string range [[$driver getInst] getName] 0 [string last . [[$driver getInst] getName]]]
  set inst [odb::dbInst_create $block $buffer ${prefix}eco_isolate_$isolated]
  set output [odb::dbNet_create $block ${prefix}eco_isolate_net_$isolated]
  foreach term $new_loads {
    $term disconnect
    $term connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set free_cells [$inst getName] $inst
  dict set free_nets [$output getName] $output
  note "isolated [llength $new_loads] new loads of $name behind [$inst getName]"
}

# Limits on estimated wires keep a margin for the route
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Each repair runs only where a path through a new or changed net misses
# its margin in some scene, since the router's hold repair also pads ends
# that meet hold narrowly, and start paths cannot change.
proc worst {delay} {
  set slacks [lmap scene $::scenes { eco_slack $delay $scene }]
  tcl::mathfunc::min {*}[lmap slack $slacks { expr {$slack eq "-" ? 1e9 : $slack} }]
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
if {[worst max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[worst min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

source $::env(FLOW_DIR)/padding.tcl
detailed_placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
set items [difference $before $added_earlier]
note "repair changes: [count_kinds $items]"
set strays {}
foreach item $items {
  lassign $item kind name detail
  if {$kind in {resized_cell removed_cell resized_eco_cell removed_eco_cell} && ![dict exists $free_cells $name]} {
    lappend strays "$kind $name"
  }
  if {$kind eq "changed_net" && ![dict exists $free_nets $name]} {
    lappend strays "$kind $name"
  }
  if {$kind ni {changed_net added_net removed_net}} {
    note "$kind $name $detail"
  }
  append_change $kind $name $detail
}
if {[llength $strays]} {
  note "error: the repair changed held objects: [lrange $strays 0 19]"
  exit 1
}

report_slack after
report_limits after

# Worst new path of each scene, for the log's figures
set nets [get_nets -quiet [dict keys $free_nets]]
if {[llength $nets]} {
  set report [file join $::env(ECO_WORK) e3_paths.rpt]
  close [open $report w]
  foreach scene $scenes {
    foreach delay {max min} {
      report_checks -through $nets -scenes $scene -path_delay $delay -fields {slew cap fanout} -digits 3 >> $report
    }
  }
  note "worst new paths: $report"
}

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
write_db $::env(ECO_OUTPUT)
note "output $::env(ECO_OUTPUT)"
finish
