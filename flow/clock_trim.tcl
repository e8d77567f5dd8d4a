# ===========================================================================
# clock_trim.tcl : trim tree padding to extracted latencies
# ===========================================================================

# The trees are padded after the tree is built, on wires estimated from
# placement. Here each tree is measured again on extracted wires and its
# delay cells are taken out or added, so that the trees meet at the lowest
# common latency.

source $::env(FLOW_DIR)/clock_trees.tcl

set block     [ord::get_db_block]
set tolerance 0.06
set log       [open $::env(REPORTS_DIR)/clock_trim.log w]

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The trees are judged on sign-off's extraction: the layout is written as
# DEF and extracted in OpenROAD by the hand-off views' script, with the
# kit's rules file and cut resistances. The router's own extraction read
# the far trees up to 0.24 ns early and the near ones 0.02 ns early at ss
# (run record clock_03_extraction), and the platform's settings replace
# RCX_RULES, so neither is used here.
set ::trim_def     $::env(RESULTS_DIR)/5_2_trim.def
set ::trim_lefs    [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::trim_extract [file join [file dirname $::env(FLOW_DIR)] scripts views extract.tcl]

proc extract_corner {corner rules} {
  set spef $::env(RESULTS_DIR)/5_2_trim_$corner.spef
  write_def $::trim_def
  if {[catch {exec env VIEWS_LEFS=$::trim_lefs VIEWS_DEF=$::trim_def VIEWS_RC_RULES=$rules \
                VIEWS_SPEF_OUT=$spef openroad -no_init -threads 1 -exit $::trim_extract >& $spef.log} message]} {
    utl::error FLW 982 "extraction of $::trim_def at $corner failed: $message"
  }
  read_spef -corner $corner $spef
}

proc extract_slow {} {
  extract_corner slow $::env(CLOCK_TRIM_RULES_SLOW)
}

# The clk_core to clk_div2 crossing holds the thinnest hold margin, so hold
# between the clocks is read at ff after every trim. A session with both
# corners gives a divided clock the slow corner's latency up to its gate,
# so the reading comes from the exit report's own session at ff alone.
proc crossing_hold {log} {
  set spef $::env(RESULTS_DIR)/5_2_trim_fast.spef
  set work $::env(REPORTS_DIR)/clock_trim_hold
  file mkdir $work
  extract_corner fast $::env(CLOCK_TRIM_RULES_FAST)
  set project [file dirname $::env(FLOW_DIR)]
  if {[catch {exec env CHECK_DEF=$::trim_def CHECK_LEFS=$::trim_lefs CHECK_LIBS=$::env(FAST_LIB_FILES) \
                CHECK_SPEF=$spef CHECK_WIRE_RC=$::env(LAYER_PARASITICS_FILE) CHECK_SDC=$project/constraints/func.sdc \
                CHECK_MODE=func CHECK_CORNER=ff CHECK_TREE=1 CHECK_WORK=$work CHECK_REPORT=$work/exit.rpt \
                openroad -no_init -threads 1 -exit $project/scripts/exit_timing.tcl >& $work/exit.log} message]
      && ![file exists $work/exit.rpt]} {
    utl::error FLW 983 "hold session at ff failed: $message"
  }
  set report [open $work/exit.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^clk_\S+\s+clk_\S+\s+hold\s} $line] && [lindex $line 0] ne [lindex $line 1]} {
      puts $log "hold at ff  $line"
    }
  }
  close $report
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

proc pad_delay {cell edge} {
  set name [$cell getName]
  expr {[clock_arrival $name/X $edge] - [clock_arrival $name/A $edge]}
}

# The registers' rising edge is a fall ahead of an inverting root
proc root_edge {input} {
  expr {[string match *__*inv_* [[[$input getInst] getMaster] getName]] ? "fall" : "rise"}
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
    set edge [root_edge $input]
    set delays [lmap pad $pads { pad_delay $pad $edge }]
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
extract_slow
set trees [measure $block $log before]
set target 0.0
dict for {name entry} $trees {
  lassign $entry latency pads delays input
  set bare [expr {$latency - [tcl::mathop::+ 0.0 {*}$delays]}]
  set target [expr {max($target, $bare + [tree_lead [[$input getInst] getName]])}]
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

# Places the new or resized delay cells with every other cell held, and
# routes again every net from a spine cell down to each changed tree root.
# Returns the count of nets routed again.
proc settle {block moved touched} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $moved} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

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
  llength $rerouted
}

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
    set aim [expr {$target - [tree_lead [$root getName]]}]

    # Late tree: take delay cells out, longest first, without passing below
    # the target. If it is still late, the shortest cell left goes too, and
    # the tree is filled up again below.
    set ranked [lsort -real -decreasing -index 1 [lmap pad $pads delay $delays { list $pad $delay }]]
    set kept {}
    foreach item $ranked {
      lassign $item pad delay
      if {$latency - $aim > $tolerance && $latency - $delay >= $aim - $tolerance} {
        lappend removed [$pad getName]
        set latency [expr {$latency - $delay}]
        puts $log [format "remove   %-45s %s (%.3f ns)" $name [$pad getName] $delay]
      } else {
        lappend kept $item
      }
    }
    if {$latency - $aim > $tolerance && [llength $kept]} {
      lassign [lindex $kept end] pad delay
      lappend removed [$pad getName]
      set latency [expr {$latency - $delay}]
      puts $log [format "remove   %-45s %s (%.3f ns)" $name [$pad getName] $delay]
    }

    # Early tree: add delay cells, longest first
    set location [lmap value [$root getLocation] { ord::dbu_to_microns $value }]
    foreach item $pad_types {
      lassign $item master delay
      while {$aim - $latency > $tolerance && $latency + $delay <= $aim + $tolerance} {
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

  set rerouted [settle $block $added $touched]
  puts $log "pass $pass: removed [llength $removed], added [llength $added] delay cells, $rerouted nets routed again"

  extract_slow
  set trees [measure $block $log "pass $pass"]
}
# ---------------------------------------------------------------------------
# Fine trim
# ---------------------------------------------------------------------------
# Delay cells come in steps of about 0.2 ns, coarser than the tolerance. A
# tree still more than half the tolerance from its aim has each of its
# delay cells tried in every size below, and keeps the one change that
# brings it nearest the aim, as the timer reads it on the extracted
# wires. An early tree without delay cells first gets the smallest. No
# change may leave a tree later than half the tolerance past its aim, since
# the latest tree sets the insertion delay. Nor may it slow the edge past
# the 0.40 ns that every clock pin is held to at ss, because the small
# delay cells are weak: on the first layout of release 3.1 a
# clkdlybuf4s25_1 driving a clkinv_16 tap gave 0.667 ns at the tap's input.
set fine_slew_limit 0.40

proc chain_slew {input pads} {
  set pins [list "[[$input getInst] getName]/[[$input getMTerm] getName]"]
  foreach pad $pads { lappend pins "[$pad getName]/A" "[$pad getName]/X" }
  set worst 0.0
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property [get_pins $pin] slew_max_$edge]
      if {$value ne ""} { set worst [expr {max($worst, $value)}] }
    }
  }
  return $worst
}

set fine_masters {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set db [ord::get_db]
global_route -start_incremental
set moved {}
set touched {}
dict for {name entry} $trees {
  lassign $entry latency pads delays input
  set aim [expr {$target - [tree_lead [[$input getInst] getName]]}]
  if {abs($latency - $aim) <= $tolerance / 2} continue
  set net [$block findNet $name]
  set now [tree_latency $net]
  set ceiling [expr {max($aim + $tolerance / 2, $now)}]
  set best [list [expr {abs($now - $aim)}] "" ""]
  set inserted ""
  if {![llength $pads] && $latency < $aim} {
    set root [$input getInst]
    set location [lmap value [$root getLocation] { ord::dbu_to_microns $value }]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 \
      -load_pins [get_pins [$root getName]/[[$input getMTerm] getName]] \
      -location $location -buffer_name clock_pad -net_name clock_pad_net]
    set_dont_touch $buffer
    set inserted [$block findInst [get_full_name $buffer]]
    set pads [list $inserted]
  }
  foreach pad $pads {
    set original [[$pad getMaster] getName]
    $pad setDoNotTouch 0
    foreach master $fine_masters {
      if {$master eq $original && $pad ne $inserted} continue
      $pad swapMaster [$db findMaster $master]
      set trial [tree_latency $net]
      set miss [expr {abs($trial - $aim)}]
      if {$miss < [lindex $best 0] && $trial <= $ceiling && [chain_slew $input $pads] <= $fine_slew_limit} {
        set best [list $miss $pad $master]
      }
    }
    $pad swapMaster [$db findMaster $original]
    $pad setDoNotTouch 1
  }
  lassign $best miss pad master
  if {$pad eq ""} {
    if {$inserted ne ""} { remove_pad $inserted }
    puts $log [format "keep     %-45s %.3f ns" $name $latency]
    continue
  }
  puts $log [format "%-8s %-45s %s %s to %s, %.3f ns off the aim" [expr {$pad eq $inserted ? "add" : "resize"}] \
    $name [$pad getName] [[$pad getMaster] getName] $master $miss]
  $pad setDoNotTouch 0
  $pad swapMaster [$db findMaster $master]
  $pad setDoNotTouch 1
  lappend moved [$pad getName]
  lappend touched $input
}
set rerouted [settle $block $moved $touched]
puts $log "fine trim: [llength $touched] delay cells added or resized, $rerouted nets routed again"
extract_slow
set trees [measure $block $log fine]

crossing_hold $log
close $log
