# ===========================================================================
# layout_timing.tcl : layout at one corner and mode for timing checks
# ===========================================================================

# ---------------------------------------------------------------------------
# Design and libraries
# ---------------------------------------------------------------------------
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set layout $::env(CHECK_DEF)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $layout
set block [ord::get_db_block]

# SRAMs, by master
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] 1
    }
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A routed layout needs its extracted parasitics. Before routing, wires are
# estimated from placement as the flow does.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    error "$layout is routed, but its parasitics $spef do not exist"
  }
  if {[file mtime $spef] < [file mtime $layout]} {
    error "$spef is older than $layout: extract the layout again"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"

  # Parasitics of another netlist leave loaded nets without wires
  sta::with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
  set missing {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "$spef leaves [llength $missing] loaded nets of $layout without parasitics, such as [lrange $missing 0 2]"
  }
} else {
  source $::env(CHECK_WIRE_RC)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------
# Port budgets follow the built tree, as in sign-off
set ::clock_tree_built $::env(CHECK_TREE)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Clock-path slew limits as the timer holds them: {clock {rise limit fall limit}}
set sdc_copy [file join $::env(CHECK_WORK) $mode.$corner.sdc]
write_sdc $sdc_copy
set clock_slew_limits {}
set file [open $sdc_copy]
while {[gets $file line] >= 0} {
  if {![regexp {^set_max_transition\s+-clock_path\s+(-rise\s+|-fall\s+)?([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> edge limit names]} continue
  set edges [expr {$edge eq "" ? {rise fall} : [string trim [string range $edge 1 end]]}]
  foreach name $names {
    foreach transition $edges {
      dict set clock_slew_limits $name $transition $limit
    }
  }
}
close $file

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# The clk_core tree starts at the clock mux and the divided trees at their
# clock gates. A pin belongs to the tree of the last root upstream of it,
# so in shift every tree carries scan_clk.
set tree_roots {
  u_clock_reset.u_core_mux.u_cell  clk_core
  u_clock_reset.u_div2_gate.u_cell clk_div2
  u_clock_reset.u_div4_gate.u_cell clk_div4
}

proc is_macro {instance} {
  dict exists $::macro_masters [get_property $instance ref_name]
}

proc pin_clocks {pin} {
  lsort [lmap clock [get_property $pin clocks] { get_name $clock }]
}

# Traces the clock network forward from every clock source and fills
#   clock_pins   pin -> {tree clocks}, every pin of the network
#   clock_sinks  pin -> {tree clocks kind}, register and SRAM clock pins
#                (kind flop, sram or latch) of cells that pass no clock on
#   clock_cells  pin -> {tree clocks}, clock pins of registers that drive
#                a clock, which are part of the tree and no sink
proc trace_clock_network {} {
  global tree_roots clock_pins clock_sinks clock_cells
  set clock_pins {}
  set clock_sinks {}
  set clock_cells {}
  set registers {}
  foreach instance [all_registers -cells] {
    dict set registers [get_full_name $instance] 1
  }

  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[get_property $source is_port]} {
        if {[get_property $source direction] ne "input"} continue
        set net [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
        lappend queue [list $net source]
      } else {
        set tree [dict get $tree_roots [get_full_name [get_cells -of_objects $source]]]
        dict set clock_pins $name [list $tree [pin_clocks $source]]
        lappend queue [list [get_nets -of_objects $source] $tree]
      }
    }
  }

  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net tree
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1

    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![sta::is_clock $load]} continue
      set load_name [get_full_name $load]
      set instance [get_cells -of_objects $load]
      set instance_name [get_full_name $instance]
      set clocks [pin_clocks $load]
      dict set clock_pins $load_name [list $tree $clocks]

      set next_tree [expr {[dict exists $tree_roots $instance_name] ? [dict get $tree_roots $instance_name] : $tree}]
      set outputs {}
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ni {"" NULL} && [sta::is_clock $output]} {
          lappend outputs $output
          dict set clock_pins [get_full_name $output] [list $next_tree [pin_clocks $output]]
          lappend queue [list $output_net $next_tree]
        }
      }

      set register [dict exists $registers $instance_name]
      set macro [is_macro $instance]
      if {[llength $outputs] && [get_property $load is_register_clock]} {
        dict set clock_cells $load_name [list $tree $clocks]
      } elseif {![llength $outputs] && ($register || $macro) && [get_property $load is_register_clock]} {
        set kind [expr {$macro ? "sram" : ([string match *__dl* [get_property $instance ref_name]] ? "latch" : "flop")}]
        dict set clock_sinks $load_name [list $tree $clocks $kind]
      }
    }
  }
}

# Late latency of the clock's rising edge at a pin, in ns
proc clock_latency {pin clock} {
  sta::with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising edge of $clock reaches $pin"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  expr {$late - $edge}
}

# Late latency of the clock's rising or falling edge at an output port, in ns
proc port_latency {port clock {edge rise}} {
  sta::with_output_to_variable text [list report_arrival -digits 4 [get_ports $port]]
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    set index 0
  } else {
    set pattern "\\($clock v\\) r \[-0-9.:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)"
    set index 1
  }
  if {![regexp $pattern $text -> early late]} {
    error "no $edge edge of $clock reaches port $port"
  }
  set time [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] $index]]
  expr {$late - $time}
}

# ---------------------------------------------------------------------------
# Crossing flop pairs
# ---------------------------------------------------------------------------
# Returns {launch capture} clock pins of every pair of registers with a
# timed path from the launch clock to the capture clock. The endpoints come
# from the timer, their launching registers from each endpoint's fan-in.
proc crossing_pairs {launch capture} {
  set pairs {}
  # Path objects do not outlive the fan-in searches, so only pins are kept
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1]
  set endpoints [lmap path $paths { get_property $path endpoint }]
  foreach endpoint $endpoints {
    if {[get_property $endpoint is_port]} continue

    # A scan input carries no data while case analysis holds its enable low
    set cell [get_cells -of_objects $endpoint]
    if {[get_property $endpoint lib_pin_name] eq "SCD"
        && [sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]] eq "0"} continue
    set capture_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend capture_pins $pin
      }
    }
    foreach start [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
      if {$launch ni [pin_clocks $start]} continue
      foreach capture_pin $capture_pins {
        if {$capture ni [pin_clocks $capture_pin]} continue
        lappend pairs [list [get_full_name $start] [get_full_name $capture_pin]]
      }
    }
  }
  lsort -unique $pairs
}

# Prints the skew of every crossing pair class and returns the misses.
# Latencies are read as the timer holds them, so derates go first.
proc crossing_skew_table {report limit} {
  global clock_sinks
  set domains {}
  dict for {pin entry} $clock_sinks {
    foreach clock [lindex $entry 1] {
      dict set domains $clock 1
    }
  }

  set misses {}
  set latency {}
  set crossings 0
  puts $report [format "%-9s %-9s %6s %8s %8s %6s  %-6s %s" Launch Capture Pairs Least Most Limit Result "Worst pair"]
  foreach launch [dict keys $domains] {
    foreach capture [dict keys $domains] {
      if {$launch eq $capture} continue
      set pairs [crossing_pairs $launch $capture]
      if {![llength $pairs]} continue
      incr crossings
      set worst {}
      set skews {}
      set estimate 0
      foreach pair $pairs {
        lassign $pair from to
        foreach {pin clock} [list $from $launch $to $capture] {
          if {![dict exists $latency $clock $pin]} {
            dict set latency $clock $pin [clock_latency $pin $clock]
          }
          if {[is_macro [get_cells -of_objects [get_pins $pin]]]} {
            set estimate 1
          }
        }
        set skew [expr {[dict get $latency $capture $to] - [dict get $latency $launch $from]}]
        lappend skews $skew
        if {![llength $worst] || abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew $from $to]
        }
      }
      set result pass
      if {abs([lindex $worst 0]) > $limit} {
        set result FAIL
        lappend misses "crossing_skew_${launch}_$capture crossing skew from $launch to $capture is [format %.3f [lindex $worst 0]] ns"
      }
      puts $report [format "%-9s %-9s %6d %8.3f %8.3f %6.2f  %-6s %s -> %s%s" $launch $capture [llength $pairs] \
                      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $limit $result \
                      [lindex $worst 1] [lindex $worst 2] [expr {$estimate ? " (estimate)" : ""}]]
    }
  }
  if {!$crossings} {
    puts $report "No timed path joins registers of two clocks in this mode."
  }
  puts $report "Skew is the capture latency less the launch latency. Figures marked (estimate) involve an SRAM."
  puts $report ""
  return $misses
}
