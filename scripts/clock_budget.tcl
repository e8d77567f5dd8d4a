# ===========================================================================
# clock_budget.tcl : stage budget of the latest clk_core path
# ===========================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

# ---------------------------------------------------------------------------
# Latest clk_core register
# ---------------------------------------------------------------------------
# In shift the clk_core tree carries scan_clk
set clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]
trace_clock_network
set latest {}
set latest_time 0.0
dict for {pin entry} $clock_sinks {
  lassign $entry tree clocks kind
  if {$tree ne "clk_core" || $clock ni $clocks || $kind ne "flop"} continue
  set time [clock_latency $pin $clock]
  if {$time > $latest_time} {
    set latest $pin
    set latest_time $time
  }
}
if {$latest eq ""} {
  error "no $clock register found on the clk_core tree"
}
set derated_time $latest_time
unset_timing_derate
set latest_time [clock_latency $latest $clock]

# ---------------------------------------------------------------------------
# Path back to the port
# ---------------------------------------------------------------------------
# Trunk and trees hold inverters, so the rising clock edge arrives as a
# fall at some pins.
proc edge_arrival {pin} {
  sta::with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  set value {[-0-9.]+|---}
  if {![regexp "\\($::clock \\^\\) r ($value):($value) f ($value):($value)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no rising edge of $::clock reaches $pin"
  }
  return [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
}

# Each stage is a cell and the net that it drives, ending at the next
# stage's input pin.
proc stage_of {name master} {
  switch -glob -- $name {
    u_clock_reset.u_core_mux.* { return mux }
    clock_trunk_*              { return trunk }
    clock_spine_*              { return trunk }
    clock_tap_*                { return tap }
    clock_pad*                 { return pad }
  }
  if {[string match *sdlclkp* $master]} { return gate }
  return tree
}

set block [ord::get_db_block]
set path {}
set pin [get_pins $latest]
while {1} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} break
  set cell [get_cells -of_objects $driver]
  set input ""
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $candidate] && [lsearch -exact {S SCE GATE} [get_property $candidate lib_pin_name]] < 0} {
      set input $candidate
      break
    }
  }
  set path [linsert $path 0 [list $input $driver $pin]]
  if {$input eq ""} break
  set pin $input
}

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
set report [open $::env(CHECK_REPORT) w]
puts $report "Clock budget, $mode mode at $corner ($clock)"
puts $report "Layout      $layout"
puts $report "Parasitics  $parasitics"
puts $report "Register    $latest"
puts $report ""
puts $report "Table 1: stages of the latest clk_core path, without derates (ns, um)"
puts $report [format "%-6s %-46s %-28s %6s %6s %6s %7s %6s %5s" Stage Cell Master Cell Wire Total Arrival Length Loads]
set totals {}
set order {}
set port_wire [edge_arrival [get_full_name [lindex $path 0 0]]]
dict set totals mux $port_wire
lappend order mux
foreach step $path {
  lassign $step input output load
  set cell [get_cells -of_objects $output]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set stage [stage_of $name $master]
  set at_input [edge_arrival [get_full_name $input]]
  set at_output [edge_arrival [get_full_name $output]]
  set at_load [edge_arrival [get_full_name $load]]
  set net [$block findNet [get_full_name [get_nets -of_objects $output]]]
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [ord::dbu_to_microns [[$net getWire] getLength]]
  }
  set loads [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  if {$stage eq "tree" && $load eq [get_pins $latest]} { set stage leaf }
  if {![dict exists $totals $stage]} {
    dict set totals $stage 0.0
    lappend order $stage
  }
  dict set totals $stage [expr {[dict get $totals $stage] + $at_load - $at_input}]
  puts $report [format "%-6s %-46s %-28s %6.3f %6.3f %6.3f %7.3f %6.0f %5d" $stage $name $master \
                  [expr {$at_output - $at_input}] [expr {$at_load - $at_output}] [expr {$at_load - $at_input}] \
                  $at_load $length $loads]
}
puts $report "The mux stage counts the port's wire ([format %.3f $port_wire] ns) with the mux cell."
puts $report ""

# ---------------------------------------------------------------------------
# Against the budget
# ---------------------------------------------------------------------------
set budget {mux 0.4 trunk 2.1 tap {} tree 1.0 gate 0.5 pad {} leaf {}}
puts $report "Table 2: stage totals against the budget (ns)"
puts $report [format "%-6s %7s %7s %7s" Stage Measured Budget Over]
foreach stage $order {
  set value [dict get $totals $stage]
  set limit [expr {[dict exists $budget $stage] ? [dict get $budget $stage] : ""}]
  if {$limit eq ""} {
    puts $report [format "%-6s %7.3f %7s %7s" $stage $value - -]
  } else {
    puts $report [format "%-6s %7.3f %7.3f %+7.3f" $stage $value $limit [expr {$value - $limit}]]
  }
}
puts $report [format "%-6s %7.3f %7.3f %+7.3f" total $latest_time 4.0 [expr {$latest_time - 4.0}]]
puts $report [format "With the late derate the register lies at %.3f ns." $derated_time]
close $report
