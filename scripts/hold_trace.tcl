# ===========================================================================
# hold_trace.tcl : worst hold paths with their clock branches
# ===========================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

# ---------------------------------------------------------------------------
# Clock path of a pin
# ---------------------------------------------------------------------------
# Cells from the clock root down to a clock pin, one per stage. A latch
# gate passes its clock from CLK, a mux from its data inputs.
set cells_above_net {}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin] && [get_property $pin lib_pin_name] ni {S SCE GATE}} {
      return $pin
    }
  }
  return ""
}

proc cells_above {pin} {
  global cells_above_net
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  set net_name [get_full_name $net]
  if {[dict exists $cells_above_net $net_name]} {
    return [dict get $cells_above_net $net_name]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set cells {}
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set input [clock_input $cell]
    if {$input ne ""} {
      set cells [cells_above $input]
    }
    lappend cells [get_full_name $cell]
  }
  dict set cells_above_net $net_name $cells
  return $cells
}

# The last clock gate above a pin: a phase, divider or register-level gate
proc gate_of {cells} {
  set gate ungated
  foreach name $cells {
    if {[string match *sdlclkp* [get_property [get_cells $name] ref_name]]} {
      set gate $name
    }
  }
  return $gate
}

# The tap, or the driver of the gates beside a spine
proc tap_of {cells} {
  set tap none
  foreach name $cells {
    if {[string match clock_tap_* $name] || [string match clock_gates_tap_* $name]} {
      set tap $name
    }
  }
  return $tap
}

proc branch_of {cells} {
  set gate [gate_of $cells]
  expr {$gate eq "ungated" ? [tap_of $cells] : $gate}
}

# Last stage shared by two clock paths, and the stage counts below it
proc shared_stage {launch_cells capture_cells} {
  set common 0
  while {$common < [llength $launch_cells] && $common < [llength $capture_cells]
         && [lindex $launch_cells $common] eq [lindex $capture_cells $common]} {
    incr common
  }
  list [expr {$common ? [lindex $launch_cells [expr {$common - 1}]] : "none"}] \
       [expr {[llength $launch_cells] - $common}] [expr {[llength $capture_cells] - $common}]
}

proc register_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  regsub {\$_[A-Z0-9_]+_$} [get_full_name [get_cells -of_objects $pin]] {} name
  return "$name/[get_property $pin lib_pin_name]"
}

# ---------------------------------------------------------------------------
# Path figures
# ---------------------------------------------------------------------------
# Launch is the clock's early arrival at the launching register (or the
# port's arrival), data the path after it, capture the capture clock's late
# arrival, and the requirement the hold time and uncertainty less the
# reconvergence credit, so that slack = launch + data - capture - requirement.
proc ns {seconds} {
  sta::time_sta_ui $seconds
}

proc clock_arrivals {pin clock} {
  sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising edge of $clock reaches [get_full_name $pin]"
  }
  list $early $late
}

proc launch_clock_pin {start} {
  if {[get_property $start is_port]} { return "" }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

proc path_figures {path} {
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set required [get_property [lindex $points end] required]
  set clock_pin [launch_clock_pin [get_property $path startpoint]]
  if {$clock_pin eq ""} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [lindex [clock_arrivals $clock_pin [get_name [get_property $path startpoint_clock]]] 0]
  }
  set capture [expr {[ns [$path target_clk_time]] + [ns [$path target_clk_delay]]}]
  dict create launch $launch data [expr {$arrival - $launch}] capture $capture \
    requirement [expr {$required - $capture}] margin [ns [$path margin]] \
    crpr [expr {abs([ns [$path check_crpr]])}] slack [get_property $path slack]
}

# Figures of each path, then the clock branches of each
proc path_tables {report title paths} {
  global table
  puts $report "Table [incr table]: $title, with derates (ns)"
  puts $report [format "%-3s %7s %7s %7s %7s %7s %7s %7s  %s" Row Launch Data Capture Require Hold CRPR Slack "Startpoint -> endpoint"]
  set row 0
  foreach path $paths {
    set figures [path_figures $path]
    puts $report [format "%-3d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s -> %s" [incr row] \
                    {*}[lmap key {launch data capture requirement margin crpr slack} { dict get $figures $key }] \
                    [register_name [get_property $path startpoint]] [register_name [get_property $path endpoint]]]
  }
  puts $report ""

  puts $report "Table [incr table]: clock branches of the same paths, below the last shared stage"
  puts $report [format "%-3s %-26s %-58s %-58s %s" Row "Shared stage" "Launch branch" "Capture branch" "Stages below"]
  set row 0
  foreach path $paths {
    set launch_pin [launch_clock_pin [get_property $path startpoint]]
    set launch_cells [expr {$launch_pin eq "" ? {} : [cells_above $launch_pin]}]
    set capture_cells [cells_above [get_property $path endpoint_clock_pin]]
    lassign [shared_stage $launch_cells $capture_cells] shared launch_below capture_below
    puts $report [format "%-3d %-26s %-58s %-58s %d, %d" [incr row] $shared \
                    [expr {$launch_pin eq "" ? "port" : [branch_of $launch_cells]}] [branch_of $capture_cells] \
                    $launch_below $capture_below]
  }
  puts $report ""
}

proc expanded_paths {report paths} {
  foreach path $paths {
    set from [launch_clock_pin [get_property $path startpoint]]
    if {$from eq ""} {
      set from [get_ports [get_full_name [get_property $path startpoint]]]
    }
    sta::with_output_to_variable text {
      report_checks -path_delay min -from $from -to [get_property $path endpoint] -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 4
    }
    puts $report $text
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $::env(CHECK_REPORT) w]
puts $report "Hold trace, $mode mode at $corner"
puts $report "Layout      $layout"
puts $report "Parasitics  $parasitics"
puts $report ""
set table 0

# ---------------------------------------------------------------------------
# Clock arrival by branch
# ---------------------------------------------------------------------------
# Registers of the clk_core tree, grouped by their last gate, or by their
# tap where no gate stands above them
set core_clock [expr {$mode eq "shift" ? "scan_clk" : "clk_core"}]
trace_clock_network
set by_branch {}
dict for {pin entry} $clock_sinks {
  lassign $entry tree clocks kind
  if {$tree ne "clk_core" || $core_clock ni $clocks || $kind ne "flop"} continue
  lassign [clock_arrivals [get_pins $pin] $core_clock] early late
  dict lappend by_branch [branch_of [cells_above [get_pins $pin]]] [list $early $late]
}
puts $report "Table [incr table]: $core_clock arrival at the registers of each branch, with derates (ns)"
puts $report [format "%-58s %9s %10s %10s %10s" Branch Registers "Early min" "Late mean" "Late max"]
set rows {}
dict for {branch arrivals} $by_branch {
  set early [lmap arrival $arrivals { lindex $arrival 0 }]
  set late [lmap arrival $arrivals { lindex $arrival 1 }]
  lappend rows [list $branch [llength $arrivals] [tcl::mathfunc::min {*}$early] \
                  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
}
foreach row [lsort -real -index 3 $rows] {
  puts $report [format "%-58s %9d %10.3f %10.3f %10.3f" {*}$row]
}
puts $report ""

# ---------------------------------------------------------------------------
# Clock pairs
# ---------------------------------------------------------------------------
set default_pairs [expr {$mode eq "shift" ? {scan_clk scan_clk}
                         : {clk_core clk_core clk_core clk_div2 clk_div2 clk_core}}]
set pairs    [expr {[info exists ::env(HOLD_PAIRS)] ? $::env(HOLD_PAIRS) : $default_pairs}]
set listed   [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 10}]
set expanded [expr {[info exists ::env(HOLD_EXPANDED)] ? $::env(HOLD_EXPANDED) : 3}]

foreach {launch capture} $pairs {
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
               -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no hold path from $launch to $capture"
  }

  # Worst slack by endpoint pin and by the capture register's branch
  set by_pin {}
  set by_capture {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set slack [get_property $path slack]
    set pin_name [expr {[get_property $endpoint is_port] ? "port" : [regsub {\[[0-9]+\]$} [get_property $endpoint lib_pin_name] {}]}]
    set clock_pin [get_property $path endpoint_clock_pin]
    set branch [expr {$clock_pin eq "" ? "port" : [branch_of [cells_above $clock_pin]]}]
    foreach {name key} [list by_pin $pin_name by_capture $branch] {
      if {![dict exists [set $name] $key]} {
        dict set $name $key [list 0 $slack]
      }
      lassign [dict get [set $name] $key] count worst
      dict set $name $key [list [incr count] [expr {min($worst, $slack)}]]
    }
  }

  puts $report "Table [incr table]: worst hold slack from $launch to $capture by endpoint pin (ns)"
  puts $report [format "%-10s %9s %8s" Pin Endpoints Worst]
  foreach {key entry} [lsort -stride 2 -index {1 1} -real $by_pin] {
    puts $report [format "%-10s %9d %8.3f" $key {*}$entry]
  }
  puts $report ""

  puts $report "Table [incr table]: worst hold slack from $launch to $capture by the capture register's branch (ns)"
  puts $report [format "%-58s %9s %8s" Branch Endpoints Worst]
  foreach {key entry} [lsort -stride 2 -index {1 1} -real $by_capture] {
    puts $report [format "%-58s %9d %8.3f" $key {*}$entry]
  }
  puts $report ""

  set worst_paths [lrange $paths 0 [expr {$listed - 1}]]
  path_tables $report "worst $listed hold paths from $launch to $capture" $worst_paths
  expanded_paths $report [lrange $worst_paths 0 [expr {$expanded - 1}]]
}

# ---------------------------------------------------------------------------
# Named endpoints
# ---------------------------------------------------------------------------
# Worst hold path into each pin that HOLD_ENDPOINTS names, so that the
# endpoints of another layout can be read on this one
if {[info exists ::env(HOLD_ENDPOINTS)] && [llength $::env(HOLD_ENDPOINTS)]} {
  set named {}
  foreach pattern $::env(HOLD_ENDPOINTS) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "no pin matches $pattern"
    }
    foreach pin $pins {
      lappend named {*}[find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
  }
  path_tables $report "worst hold path into each named endpoint" $named
  expanded_paths $report $named
}

puts $report "HOLD TRACE DONE: $mode mode at $corner"
close $report
