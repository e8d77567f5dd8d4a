# ===========================================================================
# exit_timing.tcl : slack and crossing skew for each pair of clocks
# ===========================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

set crossing_limit 0.7

set report [open $::env(CHECK_REPORT) w]
set misses {}

puts $report "Exit timing report, $mode mode at $corner"
puts $report "Layout      $layout"
puts $report "Parasitics  $parasitics"
puts $report ""

# ---------------------------------------------------------------------------
# Slack for each ordered pair of clocks
# ---------------------------------------------------------------------------
# Every path between two different clocks must meet setup and hold. Paths
# within one clock are shown for comparison with sign-off, which judges them.
set clocks [lmap clock [all_clocks] { get_name $clock }]
set sram_paths 0
set empty {}

puts $report "Table 1: worst slack by launch and capture clock, with derates (ns)"
puts $report [format "%-9s %-9s %-6s %9s %9s %7s  %s" Launch Capture Check Endpoints "Worst" Failing Result]
foreach launch $clocks {
  foreach capture $clocks {
    set found 0
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                   -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} continue
      set found 1
      set worst [lindex $paths 0]
      set slack [get_property $worst slack]
      set failing 0
      foreach path $paths {
        if {[get_property $path slack] < 0} { incr failing }
      }

      # The SRAM view is typical only
      set note ""
      foreach pin [list [get_property $worst startpoint] [get_property $worst endpoint]] {
        if {![get_property $pin is_port] && [is_macro [get_cells -of_objects $pin]]} {
          set note " (estimate)"
        }
      }
      if {$note ne ""} { incr sram_paths }

      if {$launch eq $capture} {
        set result [expr {$failing ? "missed" : "met"}]
      } elseif {$failing} {
        set result FAIL
        lappend misses "${check}_${launch}_$capture $check from $launch to $capture: $failing endpoints, worst [format %.3f $slack] ns"
      } else {
        set result met
      }
      puts $report [format "%-9s %-9s %-6s %9d %9.3f %7d  %s%s" $launch $capture $check [llength $paths] $slack \
                      $failing $result $note]
    }
    if {!$found} {
      lappend empty "$launch to $capture"
    }
  }
}
puts $report "No timed path: [join $empty {, }]."
puts $report ""

# The crossings that the RTL holds must be timed in the functional mode, so
# a pair left without a path is a miss and not a pass
if {$mode eq "func"} {
  foreach pair {{clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4} {clk_div4 clk_core}} {
    lassign $pair launch capture
    if {"$launch to $capture" in $empty} {
      lappend misses "untimed_${launch}_$capture no timed path from $launch to $capture"
    }
  }
}

# A mode without a single timed path was read wrongly
if {[llength $empty] == [llength $clocks] * [llength $clocks]} {
  error "no timed path between any two clocks"
}

# ---------------------------------------------------------------------------
# Skew on crossing flop pairs
# ---------------------------------------------------------------------------
trace_clock_network
unset_timing_derate

puts $report "Table 2: skew between launch and capture registers on crossing paths, without derates (ns)"
lappend misses {*}[crossing_skew_table $report $crossing_limit]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$sram_paths} {
  puts $report "Figures marked (estimate) start or end at an SRAM, whose view is typical only."
}
foreach miss $misses {
  puts $report "MISS $miss"
}
puts $report "EXIT REPORT [expr {[llength $misses] ? "FAIL" : "PASS"}]: $mode mode at $corner"
close $report
exit [expr {[llength $misses] ? 1 : 0}]
