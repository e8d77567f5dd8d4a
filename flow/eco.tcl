# ===========================================================================
# eco.tcl : timing repair on the routed database
# ===========================================================================

set work    $::env(ECO_WORK)
set input   $::env(ECO_INPUT)
set corners $::env(ECO_CORNERS)
file mkdir $work
set log [open $::env(ECO_LOG) w]

proc note {text} {
  puts $::log $text
  flush $::log
  puts "ECO: $text"
}

# ---------------------------------------------------------------------------
# Design and corners
# ---------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $input
set block [ord::get_db_block]
note "input $input"

# The DEF of the input stands as the result until a repair changes it
set output_def $::env(ECO_DEF)
write_def $output_def

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The router's own extraction gives short nets 20 to 40 % more capacitance
# than sign-off's, and read setup at ss up to 0.14 ns low on the trial
# layout at 120 MHz. Each corner is therefore extracted from the written
# DEF in OpenROAD, by the script and cut resistances of the hand-off views,
# which give the same file as sign-off.
set extract_script [file join [file dirname $::env(FLOW_DIR)] scripts views extract.tcl]
set lefs $::env(ECO_LEFS)

proc extract_corner {corner def spef} {
  exec env VIEWS_LEFS=$::lefs VIEWS_DEF=$def VIEWS_RC_RULES=$::env(ECO_RC_RULES_$corner) VIEWS_SPEF_OUT=$spef \
    openroad -no_init -threads 1 -exit $::extract_script >& $spef.log
  read_spef -corner $corner $spef
}

# Sign-off's parasitics serve only if they were extracted from this
# database. The sign-off run keeps the checksum of the DEF that it read in
# def.sha256 beside them, and the DEF written above from the input must
# have the same checksum. A file date would also pass a database copied
# or restored after the run.
set input_sum [lindex [exec sha256sum $output_def] 0]
set recorded [file join $::env(ECO_SPEF_DIR) def.sha256]
set signoff_sum ""
if {[file exists $recorded]} {
  set file [open $recorded]
  set signoff_sum [lindex [read $file] 0]
  close $file
}
note "input DEF sha256 [string range $input_sum 0 11], sign-off's [expr {$signoff_sum eq "" ? "not recorded" : [string range $signoff_sum 0 11]}]"
foreach corner $corners {
  set spef [file join $::env(ECO_SPEF_DIR) $corner.spef]
  if {[file exists $spef] && $signoff_sum eq $input_sum} {
    read_spef -corner $corner $spef
    note "parasitics $corner: $spef"
  } else {
    file mkdir [file join $work input_parasitics]
    extract_corner $corner $output_def [file join $work input_parasitics $corner.spef]
    note "parasitics $corner: extracted, since $spef is missing or not from this database"
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The port budgets follow the mean clock arrival of this layout, so the
# constraints are read after the parasitics. Read before them, the budgets
# of the scan inputs moved by 0.07 ns on run route_06.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/wire_rc.tcl

set_dont_use $::env(ECO_DONT_USE)

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
proc report_slack {stage} {
  foreach corner $::corners {
    note [format "slack %-6s %-14s setup %7.3f ns  tns %9.3f ns  hold %7.3f ns  tns %9.3f ns" \
      $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
report_slack before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Cells and nets are recorded first, so that every change can be listed.
# Fill cells are left out, since they are removed and placed again anyway.
set fill_pattern $::env(ECO_FILL_PATTERN)
set cells_before {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $fill_pattern $master]} continue
  dict set cells_before [$inst getName] [list $master [$inst getLocation]]
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Each repair runs only where a corner misses its margin, because the
# router's repair also pads ends that already meet hold narrowly.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
remove_fillers
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------
set added   {}
set resized {}
set moved   {}
set changed {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
    dict set changed $name 1
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
    lappend resized $inst
    dict set changed $name 1
  } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
    dict set changed $name 1
  }
}
set removed {}
dict for {name entry} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed [list $name [lindex $entry 0]]
  }
}

if {![dict size $changed] && ![llength $removed]} {
  note "no change: every corner meets its margins (setup $setup_margin ns, hold $hold_margin ns)"
  file copy -force $input $::env(ECO_ODB)
  note "output $::env(ECO_ODB) and $output_def equal the input"
  close $log
  exit 0
}

foreach inst $added {
  note "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  note "resized [$inst getName] [lindex [dict get $cells_before [$inst getName]] 0] -> [[$inst getMaster] getName]"
}
foreach inst $moved {
  note "moved   [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
  note "removed [lindex $entry 0] [lindex $entry 1]"
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move and
# the wires of every other net stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# A net is rerouted when its pins changed, or when a cell on it moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach name [dict keys $changed] {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  note "net     $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $added] added, [llength $resized] resized, [llength $moved] moved, [llength $removed] removed, [dict size $touched] nets rerouted"

global_route -end_incremental

set bottom_layer met1
set top_layer    met5
set drc_report   [file join $work eco_drc.rpt]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $drc_report -verbose 1

# Rerouted long nets can break the antenna rules again
for {set round 1} {1} {incr round} {
  set violations [check_antennas -report_file [file join $work antenna.$round.rpt]]
  note "antenna check $round: $violations violations"
  if {$violations == 0 || $round > 3} break
  repair_antennas -ratio_margin 30
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
}

set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
note "router violations: $markers"

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# The DEF is written first, since the extraction reads it
write_db $::env(ECO_ODB)
write_def $output_def
note "output $::env(ECO_ODB) and $output_def"

# ---------------------------------------------------------------------------
# Slack after the repair
# ---------------------------------------------------------------------------
# These figures come from the extraction of the new DEF, under the port
# budgets set before the repair. The exit-criteria report on that DEF with
# these files is the comparable measure.
file mkdir [file join $work parasitics]
foreach corner $corners {
  extract_corner $corner $output_def [file join $work parasitics $corner.spef]
}
report_slack after
close $log
