# ===========================================================================
# timing_model.tcl : Liberty model of the block at one corner
# ===========================================================================

# One corner a session. With several corners loaded, every model gets the
# slow corner's clock-to-output, which hides hold at the top.
read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

set library $::env(VIEWS_TOP)_$::env(VIEWS_CORNER)
write_timing_model -library_name $library $::env(VIEWS_LIB_OUT)

# ---------------------------------------------------------------------------
# Forwarded clocks
# ---------------------------------------------------------------------------
# The model carries no arc to an output that is a clock, so the chip could
# not place the forwarded edges. Each gets an arc from the root clock pin
# here, with the tree's early and late delay and no derate, as the other
# arcs of the model. A forwarded fall that follows a rising root edge (a
# divider) makes a rising_edge arc, one that follows the root's fall (a
# gate) a combinational one.
unset_timing_derate

set root [lindex [get_clocks $::env(VIEWS_ROOT_CLOCK)] 0]
set root_period [sta::time_sta_ui [$root period]]
set root_fall [sta::time_sta_ui [lindex [$root waveform] 1]]

proc arrival_at {port clock edge} {
  sta::with_output_to_variable text [list report_arrival -digits 5 [get_ports $port]]
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set transition [expr {$edge eq "rise" ? "r" : "f"}]
  if {![regexp "\\($clock $mark\\)\[^\\n\]*$transition (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $edge of $clock reaches port $port"
  }
  list $early $late
}

set arcs {}
foreach port $::env(VIEWS_FORWARDED_CLOCKS) {
  set clock [lindex [get_clocks $port] 0]
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise_time fall_time
  lassign [arrival_at $port $port rise] rise_early rise_late
  lassign [arrival_at $port $port fall] fall_early fall_late

  set fall_phase [expr {fmod($fall_time, $root_period)}]
  if {abs($fall_phase) < 1e-4 || abs($fall_phase - $root_period) < 1e-4} {
    set kind "timing_type : rising_edge;"
  } elseif {abs($fall_phase - $root_fall) < 1e-4} {
    set kind "timing_sense : positive_unate;\n        timing_type : combinational;"
  } else {
    error "the fall of $port at $fall_time ns follows no edge of [get_name $root]"
  }

  set object [get_ports $port]
  set rise_slew [get_property $object slew_max_rise]
  set fall_slew [get_property $object slew_max_fall]

  # Early times stand in a group of their own, with an sdf_cond, where they differ
  set groups [list $rise_late $fall_late ""]
  if {abs($rise_early - $rise_late) > 0.0005 || abs($fall_early - $fall_late) > 0.0005} {
    lappend groups $rise_early $fall_early "        sdf_cond : \"1'b1\";\n"
  }
  set text ""
  foreach {rise fall condition} $groups {
    append text "      timing() \{\n        related_pin : \"[get_name $root]\";\n        $kind\n$condition"
    foreach {table value} [list cell_rise [expr {$rise - $rise_time}] rise_transition $rise_slew \
                             cell_fall [expr {$fall - $fall_time}] fall_transition $fall_slew] {
      append text [format "        %s(scalar) \{\n          values(\"%.5f\");\n        \}\n" $table $value]
    }
    append text "      \}\n"
  }
  dict set arcs $port $text
}

# Each arc goes at the end of its pin's group
set file [open $::env(VIEWS_LIB_OUT)]
set lines [split [read -nonewline $file] "\n"]
close $file
set out {}
set open_pin ""
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name] && [dict exists $arcs $name]} {
    set open_pin $name
  } elseif {$open_pin ne "" && $line eq "    \}"} {
    lappend out [string trimright [dict get $arcs $open_pin] "\n"]
    dict unset arcs $open_pin
    set open_pin ""
  }
  lappend out $line
}
if {[dict size $arcs]} {
  error "the model has no pin group for [dict keys $arcs]"
}
set file [open $::env(VIEWS_LIB_OUT) w]
puts $file [join $out "\n"]
close $file
