# ===========================================================================
# clock_report.tcl : clock insertion delay, skew and slew of the layout
# ===========================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
set insertion_limit {clk_core 4.5 clk_div2 5.0 clk_div4 5.0}
set skew_limit      0.6
set crossing_limit  0.7

# Clock slew at every pin of the clock network, at both corners
set slew_limit      0.40

set report [open $::env(CHECK_REPORT) w]
set misses {}

puts $report "Clock report, $mode mode at $corner"
puts $report "Layout      $layout"
puts $report "Parasitics  $parasitics"
puts $report ""

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------
# Insertion delay is judged on the latest latency with the constraints'
# late derate, so that the limit holds with or without it. Skew is judged
# without derates, as a property of the tree.
trace_clock_network
if {![dict size $clock_sinks]} {
  error "no register clock pin found on the clock network"
}

set rows {}
dict for {pin entry} $clock_sinks {
  lassign $entry tree clocks kind
  if {$kind eq "latch"} continue
  foreach clock $clocks {
    dict lappend rows [list $tree $clock] $pin
  }
}

# Each forwarded clock port carries its own generated clock, whose latency
# is the arrival of the divided clock there, or of scan_clk in shift.
set forwarded {ldpc_clk clk_div2 tp_clk clk_div4}

set derated {}
dict for {key pins} $rows {
  lassign $key tree clock
  foreach pin $pins {
    dict set derated $clock $pin [clock_latency $pin $clock]
  }
}
set port_derated {}
foreach {port tree} $forwarded {
  dict set port_derated $port [port_latency $port $port]
}

unset_timing_derate
set nominal {}
dict for {key pins} $rows {
  lassign $key tree clock
  foreach pin $pins {
    dict set nominal $clock $pin [clock_latency $pin $clock]
  }
}
set cell_nominal {}
dict for {pin entry} $clock_cells {
  foreach clock [lindex $entry 1] {
    dict set cell_nominal $pin [clock_latency $pin $clock]
  }
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

puts $report "Table 1: latency at register and SRAM clock pins by tree, without derates (ns)"
puts $report [format "%-9s %-9s %6s %5s %15s %8s %6s %7s  %s" Tree Clock Sinks SRAMs Insertion Derated Limit Skew Result]
set sram_rows 0
dict for {key pins} [lsort -stride 2 -index 0 $rows] {
  lassign $key tree clock
  set srams 0
  foreach pin $pins {
    if {[lindex [dict get $clock_sinks $pin] 2] eq "sram"} { incr srams }
  }
  lassign [spread [lmap pin $pins { dict get $nominal $clock $pin }]] first last
  set latest_derated [lindex [spread [lmap pin $pins { dict get $derated $clock $pin }]] 1]
  set limit [dict get $insertion_limit $tree]
  set result pass
  if {$latest_derated > $limit} {
    set result FAIL
    lappend misses "insertion_$tree insertion of $clock through the $tree tree is [format %.3f $latest_derated] ns with the late derate"
  }
  set note ""
  if {$srams} {
    set note " (estimate)"
    incr sram_rows
  }
  puts $report [format "%-9s %-9s %6d %5d %7.3f-%-7.3f %8.3f %6.2f %7.3f  %s%s" $tree $clock [llength $pins] $srams \
                  $first $last $latest_derated $limit [expr {$last - $first}] $result $note]
}
puts $report "Derated is the latest latency with the constraints' late derate, which is judged against the limit."
puts $report ""

# ---------------------------------------------------------------------------
# Forwarded clock ports
# ---------------------------------------------------------------------------
# The forwarded clocks deliver the divided clocks to the neighbouring
# blocks, so their pins are held to the divided clocks' insertion limit.
puts $report "Table 2: latency and high time at the forwarded clock ports (ns)"
puts $report [format "%-9s %-9s %9s %8s %6s %9s  %s" Port Tree Insertion Derated Limit "High time" Result]
set half_period [expr {[sta::time_sta_ui [lindex [[lindex [get_clocks ldpc_clk] 0] waveform] 1]]}]
set port_nominal {}
foreach {port tree} $forwarded {
  set value [port_latency $port $port]
  set high [expr {$half_period + [port_latency $port $port fall] - $value}]
  dict set port_nominal $port $value
  set limit [dict get $insertion_limit $tree]
  set result pass
  if {[dict get $port_derated $port] > $limit} {
    set result FAIL
    lappend misses "insertion_$port insertion at port $port is [format %.3f [dict get $port_derated $port]] ns with the late derate"
  }
  puts $report [format "%-9s %-9s %9.3f %8.3f %6.2f %9.3f  %s" $port $tree $value [dict get $port_derated $port] \
                  $limit $high $result]
}
puts $report "Derated is judged against the limit. High time is the port's high phase without derates: the"
puts $report "clk_core high phase less the rise and plus the fall latency. The ports join the domain skew below."
puts $report ""

# ---------------------------------------------------------------------------
# Skew within each domain
# ---------------------------------------------------------------------------
# The forwarded clock ports count with the registers of their domain
foreach {port tree} $forwarded {
  set domain [expr {$mode eq "func" ? $tree : "scan_clk"}]
  if {[dict exists $nominal $domain]} {
    dict set nominal $domain port:$port [dict get $port_nominal $port]
  }
}
puts $report "Table 3: skew within each clock domain, without derates (ns)"
puts $report [format "%-9s %6s %8s %8s %7s %6s  %s" Clock Sinks Earliest Latest Skew Limit Result]
dict for {clock pins} $nominal {
  set ranked [lsort -real -stride 2 -index 1 $pins]
  set earliest [lindex $ranked 1]
  set latest [lindex $ranked end]
  set skew [expr {$latest - $earliest}]
  set result pass
  if {$skew > $skew_limit} {
    set result FAIL
    lappend misses "skew_$clock skew within $clock is [format %.3f $skew] ns"
  }
  puts $report [format "%-9s %6d %8.3f %8.3f %7.3f %6.2f  %s" $clock [dict size $pins] $earliest $latest $skew \
                  $skew_limit $result]
  puts $report "          latest [lindex $ranked end-1]"
  set early {}
  foreach {pin time} $ranked {
    if {$latest - $time <= $skew_limit} break
    lappend early [format "%s (%.3f)" $pin $time]
  }
  if {[llength $early]} {
    puts $report "          [llength $early] sinks lie more than $skew_limit ns before the latest:"
    foreach line [lrange $early 0 9] {
      puts $report "            $line"
    }
  }
}
puts $report ""

if {[dict size $clock_cells]} {
  puts $report "Registers that drive a clock are part of the tree and no sink. Their latency (ns):"
  dict for {pin entry} [lsort -stride 2 $clock_cells] {
    puts $report [format "  %-60s %-9s %7.3f" $pin [lindex $entry 0] [dict get $cell_nominal $pin]]
  }
  puts $report ""
}

# ---------------------------------------------------------------------------
# Skew on crossing paths
# ---------------------------------------------------------------------------
puts $report "Table 4: skew between launch and capture registers on crossing paths, without derates (ns)"
lappend misses {*}[crossing_skew_table $report $crossing_limit]

# ---------------------------------------------------------------------------
# Clock tree slew
# ---------------------------------------------------------------------------
# One limit holds at every pin of the clock network, buffers, gates, muxes
# and register clock pins alike, at both corners. The slowest pins are the
# trunk inputs at the far ends of millimetre wires, where an edge of
# 0.40 ns adds at most about 0.15 ns to the next trunk cell's delay at ss.
# Register clock pins lie far below it, since sign-off allows them 150 ps
# at typical. A clock-path limit in the constraints tightens it where it
# is lower.
puts $report "Table 5: slew at every pin of the clock network (ns)"
puts $report [format "%-9s %6s %8s %6s %5s  %-6s %s" Tree Pins Worst Limit Over Result "Worst pin"]
set slews {}
dict for {pin entry} $clock_pins {
  lassign $entry tree clocks
  set object [get_pins $pin]
  set limit $slew_limit
  set over 0
  foreach transition {rise fall} {
    set slew [get_property $object slew_max_$transition]
    set bound $slew_limit
    foreach clock $clocks {
      if {[dict exists $clock_slew_limits $clock $transition]} {
        set bound [expr {min($bound, [dict get $clock_slew_limits $clock $transition])}]
      }
    }
    set limit [expr {min($limit, $bound)}]
    if {$slew > $bound} { set over 1 }
    set $transition $slew
  }
  dict lappend slews $tree [list [expr {max($rise, $fall)}] $pin $limit $over]
}
dict for {tree entries} [lsort -stride 2 $slews] {
  set ranked [lsort -real -decreasing -index 0 $entries]
  set over [lsearch -all -index 3 $ranked 1]
  if {[llength $over]} {
    set result FAIL
    lappend misses "clock_slew_$tree [llength $over] pins of the $tree tree over their clock slew limit"
    set shown [lindex $ranked [lindex $over 0]]
  } else {
    set result pass
    set shown [lindex $ranked 0]
  }
  lassign $shown slew pin limit
  puts $report [format "%-9s %6d %8.3f %6.2f %5d  %-6s %s" $tree [llength $entries] $slew $limit [llength $over] $result $pin]
}
puts $report "Every pin of the clock network is held to $slew_limit ns, or to the constraints' clock-path limit where lower."
puts $report ""

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$sram_rows} {
  puts $report "Figures marked (estimate) include SRAM clock pins, whose view is typical only."
}
foreach miss $misses {
  puts $report "MISS $miss"
}
puts $report "CLOCK REPORT [expr {[llength $misses] ? "FAIL" : "PASS"}]: $mode mode at $corner"
close $report
exit [expr {[llength $misses] ? 1 : 0}]
