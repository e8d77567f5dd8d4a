# ===========================================================================
# eco_netlist.tcl : copy changed cones into the routed database
# ===========================================================================

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db    [ord::get_db]

set changes [open $::env(ECO_CHANGED) w]
proc record {kind name {detail ""}} {
  puts $::changes [string trimright "$kind\t$name\t$detail"]
}

# ---------------------------------------------------------------------------
# Edit list
# ---------------------------------------------------------------------------
set eco_cells {}
set eco_endpoints {}
set eco_tree_pins {}
source $::env(ECO_EDITS)
utl::info FLW 960 "[llength $eco_cells] cells and [llength $eco_endpoints] endpoints to change"

# New cells and nets take an eco_ prefix on their last name part, so that
# they never meet a start name
proc eco_name {name} {
  set dot [string last . $name]
  return "[string range $name 0 $dot]eco_[string range $name [expr {$dot + 1}] end]"
}

# ---------------------------------------------------------------------------
# Net references
# ---------------------------------------------------------------------------
set ties 0
proc net_of {reference} {
  set block $::block
  set kind [lindex [split $reference :] 0]
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      set net_name [eco_name $name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        record added_net $net_name
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 961 "start net $name is missing from the database"
      }
      record loaded_net $name
      return $net
    }
    pin {
      set inst_name [file dirname $name]
      set pin [file tail $name]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 962 "start register $inst_name is missing from the database"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [eco_name "${inst_name}_$pin"]]
        $iterm connect $net
        record added_net [$net getName]
      } else {
        record loaded_net [$net getName]
      }
      return $net
    }
    port {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        utl::error FLW 963 "port $name is missing"
      }
      record loaded_net [[$port getNet] getName]
      return [$port getNet]
    }
    tie {
      # A tie cell of its own for each use, placed with its load
      incr ::ties
      set tie [odb::dbInst_create $block [$::db findMaster sky130_fd_sc_hd__conb_1] "eco_tie_$::ties"]
      set net [odb::dbNet_create $block "eco_tie_net_$::ties"]
      [$tie findITerm [expr {$name == 1 ? "HI" : "LO"}]] connect $net
      record added_cell "eco_tie_$::ties" sky130_fd_sc_hd__conb_1
      record added_net "eco_tie_net_$::ties"
      return $net
    }
    default {
      utl::error FLW 964 "reference $reference has no kind"
    }
  }
}

# ---------------------------------------------------------------------------
# New registers and gates
# ---------------------------------------------------------------------------
# New registers keep their RTL names and become scan flops as in the
# floorplan's scan swap. Gates are made at the smallest drive; repair sizes
# them.
foreach entry $eco_cells {
  lassign $entry kind name master connections
  if {$kind eq "register"} {
    regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master -> flop
    set master sky130_fd_sc_hd__s$flop
    set inst_name $name
  } else {
    set inst_name [eco_name $name]
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 965 "new cell $inst_name is already in the database"
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 966 "no master $master for $inst_name"
  }
  set inst [odb::dbInst_create $block $cell $inst_name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [net_of $reference]
  }
  record [expr {$kind eq "register" ? "added_register" : "added_cell"}] $inst_name $master
}

# ---------------------------------------------------------------------------
# Changed endpoints
# ---------------------------------------------------------------------------
set dropped {}
foreach entry $eco_endpoints {
  lassign $entry target reference
  set inst [$block findInst [file dirname $target]]
  if {$inst eq "NULL"} {
    utl::error FLW 967 "endpoint $target is missing from the database"
  }
  set iterm [$inst findITerm [file tail $target]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $reference]
  record changed_endpoint $target
  if {$old ne "NULL"} {
    lappend dropped [$old getName]
    record unloaded_net [$old getName]
  }
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# A combinational cell whose outputs drive nothing is removed, and the nets
# that it alone loaded are examined in turn. Registers, macros, clock cells
# and physical cells stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr count
  }
  return $count
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  if {[$inst isDoNotTouch]} { return 0 }
  set name [$master getName]
  if {[regexp {__(s?e?df|dl|sdl|clk|conb|tap|fill|decap|diode)} $name]} { return 0 }
  return 1
}

set removed 0
while {[llength $dropped] > 0} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL" || [loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![sweepable $driver]} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
        && [loads [$iterm getNet]] > 0} {
      set busy 1
    }
  }
  if {$busy} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && $input ne $net} { lappend inputs $input }
  }
  record removed_cell [$driver getName] [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
  incr removed
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    record removed_net [$net getName]
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    record unloaded_net [$input getName]
    lappend dropped [$input getName]
  }
}
utl::info FLW 968 "$removed dead cells removed"

close $changes
write_db $::env(ECO_OUTPUT)
