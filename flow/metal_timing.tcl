# ===========================================================================
# metal_timing.tcl : timing and limits of the changed nets
# ===========================================================================

read_db $::env(ECO_INPUT)
set eco_stage m3
source $::env(FLOW_DIR)/eco_record.tcl
note "input $::env(ECO_INPUT)"

set corners $::env(ECO_CORNERS)
set modes   $::env(ECO_MODES)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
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

# Parasitics of the routed change, extracted from its DEF as for the views
foreach corner $corners {
  foreach mode $modes {
    read_spef -corner ${mode}_$corner $::env(ECO_SPEF_$corner)
  }
  note "parasitics $corner: $::env(ECO_SPEF_$corner)"
}

set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $::env(ECO_SDC_$mode)
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Changed nets
# ---------------------------------------------------------------------------
set changed {}
foreach item [read_changes $::env(ECO_CHANGED_IN)] {
  lassign $item kind name
  if {$kind in {added_net changed_net rerouted_net}} {
    dict set changed $name 1
  }
}
set nets [get_nets [lmap name [dict keys $changed] { string map {\\ {}} $name }]]
note "changed nets: [llength $nets]"

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set failed 0
set report [open [file join $::env(ECO_WORK) m3_paths.rpt] w]
foreach scene $scenes {
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -through $nets -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set design [expr {$delay eq "max" ? [worst_slack -max -scene $scene] : [worst_slack -min -scene $scene]}]
    note [format "slack %-20s %-5s changed paths %7s ns, design %7.3f ns" $scene \
      [expr {$delay eq "max" ? "setup" : "hold"}] [expr {$worst eq "" ? "-" : [format %.3f $worst]}] $design]
    if {$worst ne "" && $worst < 0} {
      set failed 1
    }
  }
  puts $report "=== $scene"
  set paths [find_timing_paths -through $nets -path_delay max -scenes $scene -group_path_count 4 -endpoint_path_count 1]
  foreach path $paths {
    puts $report [format "%8.3f ns  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
set limits [file join $::env(ECO_WORK) m3_limits.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set file [open $limits]
set text [read $file]
close $file
set violations [regexp -all -line {\(VIOLATED\)} $text]
note "limits: $violations violations in the design, see $limits"

# The worst slew on each changed net, for the record. The check of the
# whole design above holds the limits.
foreach net $nets {
  set worst_slew 0
  set pins [get_pins -quiet -of_objects $net]
  foreach pin $pins {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  note [format "net %-40s pins %3d  slew %6.3f ns" [get_full_name $net] [llength $pins] $worst_slew]
}
if {$violations} {
  set failed 1
}
finish
exit $failed
