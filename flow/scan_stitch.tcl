# ===========================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ===========================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set chains 16
set band   [ord::microns_to_dbu 30]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# ---------------------------------------------------------------------------
# Net tracing
# ---------------------------------------------------------------------------
# Follows a net up through buffers, inverters and clock gates to the cell
# that starts its clock branch (a clock mux) or to a port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : ""}]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Flops whose D input the net reaches through buffers and inverters alone
proc flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} { set output [$inst findITerm Y] }
      lappend found {*}[flops_behind [$output getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# The tie cell that a net leaves idle goes with it
proc drop_if_idle {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
  set driver [[lindex [$net getITerms] 0] getInst]
  odb::dbNet_destroy $net
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} return
  }
  odb::dbInst_destroy $driver
}

# ---------------------------------------------------------------------------
# Flops by clock branch
# ---------------------------------------------------------------------------
# A flop whose scan enable a tie cell holds is a spare and joins no chain
proc tied_off {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]}]
}

set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  if {[tied_off [$inst findITerm SCE]]} {
    incr spares
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { set clock [$inst findITerm CLK_N] }
  set root [clock_root [$clock getNet]]
  if {$root eq ""} {
    utl::error FLW 931 "[$inst getName] has no traceable clock"
  }
  dict lappend flops $root $inst
}

# Branches run west to east by the mean position of their flops. Within a
# branch the flops are taken in north-south bands from west to east, so
# that the string reaches the east edge where the next branch begins.
set ranked {}
dict for {root members} $flops {
  set sum 0
  foreach inst $members { incr sum [lindex [$inst getLocation] 0] }
  lappend ranked [list [expr {$sum / [llength $members]}] $root]
}
set order {}
foreach entry [lsort -integer -index 0 $ranked] {
  set root [lindex $entry 1]
  set sorted {}
  foreach inst [dict get $flops $root] {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend sorted [list $column $key $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $sorted]] {
    lappend order [list $root [lindex $entry 2]]
  }
  utl::info FLW 932 "clock branch $root: [llength [dict get $flops $root]] flops"
}
utl::info FLW 936 "$spares spare flops with a tied scan enable left out of the chains"

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set first_stages [flops_behind [[$block findBTerm rst_n] getNet]]
if {![llength $first_stages]} {
  utl::error FLW 935 "no reset synchronizer first stage found behind rst_n"
}
set total  [llength $order]
set length [expr {($total + $chains - 1) / $chains}]
set record [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tclock_root"
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  if {![llength $members]} {
    utl::error FLW 933 "chain $chain is empty"
  }

  # A synchronizer's first stage may not end a chain
  if {[[lindex $members end 1] getName] in $first_stages} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  # Chain input
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }

  # A scan input that synthesis left unread has no port buffer yet
  if {$net eq [$port getNet]} {
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $net
    set pin [lindex [$port getBPins] 0]
    $buffer setLocation [[$pin getBBox] xMin] [[$pin getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }

  # Flop to flop, with a lockup latch where the clock branch changes. The
  # latch stands by the flop that it feeds: it opens on the low phase of the
  # launching branch, so its long wire is the one before it.
  set previous ""
  set position 0
  foreach member $members {
    lassign $member root inst
    if {$previous ne "" && $root ne [lindex $previous 0]} {
      set source [lindex $previous 1]
      set clock [$source findITerm CLK]
      if {$clock eq "NULL"} { set clock [$source findITerm CLK_N] }
      set name "scan_lockup_${chain}_$position"
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [$clock getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $net
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $net
    }
    puts $record "$chain\t$position\t[$inst getName]\t$root"
    set previous $member
    incr position
  }

  # Chain output, in place of the tie that synthesis left on the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  set driver [expr {$tied eq "NULL" ? "NULL" : [$tied getFirstOutput]}]
  if {$driver ne "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  drop_if_idle $tied
}
close $record
global_connect
utl::info FLW 934 "$chains chains of up to $length flops, $latches lockup latches"
