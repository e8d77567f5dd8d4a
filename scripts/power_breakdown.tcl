# ===========================================================================
# power_breakdown.tcl : workload power of the layout by instance
# ===========================================================================

set work $::env(POWER_WORK)
file mkdir $work
set summary [open [file join $work summary.txt] w]

# ---------------------------------------------------------------------------
# Design, libraries and parasitics
# ---------------------------------------------------------------------------
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Parasitics of another netlist leave loaded nets without wires
sta::with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "$::env(POWER_SPEF) leaves [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 2]"
}

# Port loads and drivers of the sign-off run's power session, in its units
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(POWER_PORTS)

# ---------------------------------------------------------------------------
# Workload activity
# ---------------------------------------------------------------------------
# Each line sets one entry {transitions per second, duty} of an array keyed
# by the plain name (no escapes, '.' before the pin). The file ends with
# the loop that applies the array, which is replaced by the one below so
# that every line is read as data and nothing is run.
set file [open $::env(POWER_ACTIVITY)]
set number 0
set entries 0
set unparsed {}
set closing 0
while {[gets $file line] >= 0} {
  incr number
  if {$closing} continue
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      && [string is double -strict $density] && [string is double -strict $duty]} {
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr entries
  } elseif {[string match "foreach *" $line]} {
    set closing $number
  } else {
    lappend unparsed $number
  }
}
close $file
puts $summary "activity_entries $entries"
puts $summary "activity_unparsed [llength $unparsed] [lrange $unparsed 0 4]"
puts $summary "activity_closing $closing"

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc pin_key {pin} {
  string map {\\ {} / .} [get_full_name $pin]
}

proc connected {pin} {
  expr {[get_nets -quiet -of_objects $pin] ni {"" NULL}}
}

# Pins of equal activity are set together
set instances [get_cells *]
set by_value {}
set pins 0
foreach instance $instances {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![connected $pin]} continue
    incr pins
    set key [pin_key $pin]
    if {[info exists activity($key)]} {
      dict lappend by_value $activity($key) $pin
    }
  }
}
# The file counts transitions per second, the command per ns
dict for {value group} $by_value {
  lassign $value density duty
  set_power_activity -pins $group -density [expr {$density * 1e-9}] -duty $duty
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || ![info exists activity($name)]} continue
  lassign $activity($name) density duty
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}

# A pin counts as annotated only where the timer holds the workload's value
set unannotated {}
foreach instance $instances {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![connected $pin]} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend unannotated [plain $pin]
    }
  }
}
puts $summary "pins $pins"
puts $summary "pins_unannotated [llength $unannotated] [lrange $unannotated 0 4]"

# ---------------------------------------------------------------------------
# Instance kinds
# ---------------------------------------------------------------------------
set clock_ports {clk_core scan_clk}
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] 1
    }
  }
}

set kind {}
foreach instance $instances {
  set cell [get_property $instance ref_name]
  if {[dict exists $macro_masters $cell]} {
    dict set kind [plain $instance] sram
  } elseif {[string match $clock_gate_cells $cell]} {
    dict set kind [plain $instance] gate
  }
}
foreach instance [all_registers -cells] {
  if {![dict exists $kind [plain $instance]]} {
    dict set kind [plain $instance] register
  }
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# Traced forward from the clock ports. Buffers, inverters, delay cells and
# muxes on the way are clock cells of the domain of their input. A clock
# gate starts the domain of the gate that it was copied from (its name
# without the _tap_ suffix). Register and SRAM clock pins end the trace.
set domain {}
set clock_pin {}
set gate_parent {}
set gate_output {}
set data_loads {}
set queue {}
foreach name $clock_ports {
  lappend queue [list [get_nets -of_objects [get_ports $name]] ungated]
}

set seen {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net net_domain
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} continue
  dict set seen $net_name 1

  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set instance [get_cells -of_objects $load]
    set name [plain $instance]
    set load_kind [expr {[dict exists $kind $name] ? [dict get $kind $name] : "logic"}]
    set next_domain $net_domain
    switch $load_kind {
      gate {
        if {[get_property $load name] ne "CLK"} {
          lappend data_loads [plain $load]
          continue
        }
        regsub {_tap_[^.]*$} $name {} parent
        dict set gate_parent $name $parent
        dict set gate_output $name [get_pins -of_objects $instance -filter "direction == output"]
        set next_domain $parent
      }
      register - sram {
        if {![get_property $load is_register_clock]} {
          lappend data_loads [plain $load]
          continue
        }
        dict set clock_pin $name [pin_key $load]
        dict set domain $name $net_domain
        continue
      }
      default {
        dict set kind $name clock
      }
    }
    if {![dict exists $domain $name]} {
      dict set domain $name $net_domain
    }
    foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[connected $output]} {
        lappend queue [list [get_nets -of_objects $output] $next_domain]
      }
    }
  }
}
puts $summary "clock_data_loads [llength $data_loads] [lrange $data_loads 0 4]"

# ---------------------------------------------------------------------------
# Power by instance
# ---------------------------------------------------------------------------
set scene [sta::cmd_scene]
set power {}
foreach instance $instances {
  dict set power [plain $instance] [sta::instance_power $instance $scene]
}

# Clock-pin share: each register again with only its clock pin toggling.
# Data, scan and output pins keep their duty at zero transitions.
set held {}
foreach instance [all_registers -cells] {
  set name [plain $instance]
  if {[dict get $kind $name] ne "register" || ![dict exists $clock_pin $name]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {![connected $pin] || [pin_key $pin] eq [dict get $clock_pin $name]} continue
    dict lappend held [lindex [get_property $pin activity] 1] $pin
  }
}
dict for {duty group} $held {
  set_power_activity -pins $group -density 0 -duty $duty
}
set clock_only {}
foreach instance [all_registers -cells] {
  set name [plain $instance]
  if {[dict get $kind $name] eq "register" && [dict exists $clock_pin $name]} {
    dict set clock_only $name [lindex [sta::instance_power $instance $scene] 0]
  }
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
# Power in W, clock density in transitions per second
set table [open [file join $work instances.tsv] w]
puts $table "instance\tcell\tkind\tdomain\tinternal\tswitching\tleakage\tclock_pin\tclock_density"
foreach instance $instances {
  set name [plain $instance]
  set instance_kind [expr {[dict exists $kind $name] ? [dict get $kind $name] : "logic"}]
  set instance_domain [expr {[dict exists $domain $name] ? [dict get $domain $name] : ""}]
  set clock_share [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : ""}]
  set density ""
  if {[dict exists $clock_pin $name] && [info exists activity([dict get $clock_pin $name])]} {
    set density [lindex $activity([dict get $clock_pin $name]) 0]
  }
  lassign [dict get $power $name] internal switching leakage
  puts $table [join [list $name [get_property $instance ref_name] $instance_kind $instance_domain \
                       $internal $switching $leakage $clock_share $density] \t]
}
close $table

set table [open [file join $work gates.tsv] w]
puts $table "instance\tparent\tdomain\tgclk_density"
dict for {name parent} $gate_parent {
  set key [pin_key [dict get $gate_output $name]]
  set density [expr {[info exists activity($key)] ? [lindex $activity($key) 0] : ""}]
  puts $table [join [list $name $parent [dict get $domain $name] $density] \t]
}
close $table

foreach name $clock_ports {
  set density [expr {[info exists activity($name)] ? [lindex $activity($name) 0] : ""}]
  puts $summary "port_density $name $density"
}
puts $summary "end"
close $summary
