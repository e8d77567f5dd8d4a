# ===========================================================================
# clock_trim.tcl : trim tree padding to extracted latencies
# ===========================================================================

# The trees are padded after the tree is built, on wires estimated from
# placement. Routed and extracted, the trees under the north spine's first
# tap came out about 0.25 ns later than the rest, and the south trees
# about 0.5 ns earlier than estimated (run route_07). Here each tree is
# measured again on extracted wires and its delay cells are taken out or
# added, so that the trees meet at the lowest common latency.

source $::env(FLOW_DIR)/clock_trees.tcl

set block     [ord::get_db_block]
set tolerance 0.06
set spef      $::env(RESULTS_DIR)/5_2_trim.spef
set log       [open $::env(REPORTS_DIR)/clock_trim.log w]

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
proc extract_slow {spef} {
  if {![info exists ::trim_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::trim_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
}

# ---------------------------------------------------------------------------
# Trees, their delay cells and latencies
# ---------------------------------------------------------------------------
# Each tree starts at a tap cell or a clock gate. Its delay cells stand in
# a chain before the root's clock input.
proc tree_roots {block} {
  set roots {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clock_tap_* [$inst getName]]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} { set output [$inst findITerm Y] }
      dict set roots [$output getNet] [$inst findITerm A]
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
      dict set roots [[$inst findITerm GCLK] getNet] [$inst findITerm CLK]
    }
  }
  return $roots
}

proc pad_chain {iterm} {
  set chain {}
  while {1} {
    if {[$iterm getNet] eq "NULL"} break
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match clock_pad* [$cell getName]]} break
    lappend chain $cell
    set iterm [$cell findITerm A]
  }
  return $chain
}

proc pad_delay {cell} {
  set name [$cell getName]
  expr {[clock_arrival $name/X] - [clock_arrival $name/A]}
}

# The resizer's buffer removal left some delay cells in place, so a cell
# is taken out by joining its loads to its input net.
proc remove_pad {pad} {
  set input_net  [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $pad} continue
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    $load setDoNotTouch $held
  }
  $pad setDoNotTouch 0
  $output_net setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
}

proc measure {block log title} {
  set trees {}
  dict for {net input} [tree_roots $block] {
    if {$net eq "NULL"} {
      utl::error FLW 981 "clock tree root [[$input getInst] getName] drives no net"
    }
    set pads [pad_chain $input]
    set delays [lmap pad $pads { pad_delay $pad }]
    set latency [tree_latency $net]
    dict set trees [$net getName] [list $latency $pads $delays $input]
    puts $log [format "%-8s %-45s %6.3f ns, %d delay cells (%s)" $title [$net getName] $latency \
      [llength $pads] [join [lmap delay $delays { format %.3f $delay }] " "]]
  }
  return $trees
}

# ---------------------------------------------------------------------------
# Target
# ---------------------------------------------------------------------------
# The lowest latency that every tree can reach with its own delay cells
# taken out
extract_slow $spef
set trees [measure $block $log before]
set target 0.0
dict for {name entry} $trees {
  lassign $entry latency pads delays
  set bare [expr {$latency - [tcl::mathop::+ 0.0 {*}$delays]}]
  set target [expr {max($target, $bare)}]
}
puts $log [format "target %.3f ns" $target]

# Delay of each cell type, from the cells in place
set type_delays {}
dict for {name entry} $trees {
  lassign $entry latency pads delays
  foreach pad $pads delay $delays {
    dict lappend type_delays [[$pad getMaster] getName] $delay
  }
}
set pad_types {}
dict for {master values} $type_delays {
  lappend pad_types [list $master [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
set pad_types [lsort -real -decreasing -index 1 $pad_types]

# ---------------------------------------------------------------------------
# Passes
# ---------------------------------------------------------------------------
# A pass edits every tree that lies outside the tolerance, routes the
# changes and measures again. A second pass mends what the cell delays of
# the first mispredicted.
for {set pass 1} {$pass <= 2} {incr pass} {
  global_route -start_incremental
  set removed {}
  set touched {}
  set added {}
  dict for {name entry} $trees {
    lassign $entry latency pads delays input
    set root [$input getInst]
    set changes [expr {[llength $removed] + [llength $added]}]

    # Late tree: take delay cells out, longest first, without passing below
    # the target. If it is still late, the shortest cell left goes too, and
    # the tree is filled up again below.
    set ranked [lsort -real -decreasing -index 1 [lmap pad $pads delay $delays { list $pad $delay }]]
    set kept {}
    foreach item $ranked {
      lassign $item pad delay
      if {$latency - $target > $tolerance && $latency - $delay >= $target - $tolerance} {
        lappend removed [$pad getName]
        set latency [expr {$latency - $delay}]
        puts $log [format "remove   %-45s %s (%.3f ns)" $name [$pad getName] $delay]
      } else {
        lappend kept $item
      }
    }
    if {$latency - $target > $tolerance && [llength $kept]} {
      lassign [lindex $kept end] pad delay
      lappend removed [$pad getName]
      set latency [expr {$latency - $delay}]
      puts $log [format "remove   %-45s %s (%.3f ns)" $name [$pad getName] $delay]
    }

    # Early tree: add delay cells, longest first
    set location [lmap value [$root getLocation] { ord::dbu_to_microns $value }]
    foreach item $pad_types {
      lassign $item master delay
      while {$target - $latency > $tolerance && $latency + $delay <= $target + $tolerance} {
        set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins [$root getName]/[[$input getMTerm] getName]] \
          -location $location -buffer_name clock_pad -net_name clock_pad_net]
        set_dont_touch $buffer
        lappend added [get_full_name $buffer]
        set latency [expr {$latency + $delay}]
        puts $log [format "add      %-45s %s %s (%.3f ns)" $name [get_full_name $buffer] $master $delay]
      }
    }
    if {[llength $removed] + [llength $added] > $changes} {
      lappend touched $input
    }
  }

  if {![llength $removed] && ![llength $added]} {
    global_route -end_incremental
    puts $log "pass $pass: no tree needed a change"
    break
  }

  foreach name $removed {
    remove_pad [$block findInst $name]
  }

  # Only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net from a spine cell down to a changed tree root is routed again
  set rerouted {}
  foreach input $touched {
    set iterm $input
    while {1} {
      set net [$iterm getNet]
      if {[lsearch -exact $rerouted [$net getName]] < 0} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend rerouted [$net getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_pad* [[$driver getInst] getName]]} break
      set iterm [[$driver getInst] findITerm A]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_trim_drc.rpt -verbose 0
  puts $log "pass $pass: removed [llength $removed], added [llength $added] delay cells, [llength $rerouted] nets routed again"

  extract_slow $spef
  set trees [measure $block $log "pass $pass"]
}
close $log
