# ===========================================================================
# port_slack.tcl : worst setup and hold slack through every port
# ===========================================================================

set ports {}
foreach port [all_inputs] {
  lappend ports [get_full_name $port] from
}
foreach port [all_outputs] {
  lappend ports [get_full_name $port] to
}

set file [open $::env(VIEWS_PORT_SLACK) w]
foreach {name side} [lsort -stride 2 -index 0 $ports] {
  set line [list $name]
  foreach delay {max min} {
    set paths [find_timing_paths -$side [get_ports $name] -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      lappend line [format %.4f [get_property [lindex $paths 0] slack]]
    } else {
      lappend line none
    }
  }
  puts $file [join $line "\t"]
}
close $file
