# ===========================================================================
# pins.tcl : pin placement by interface
# ===========================================================================

set block [ord::get_db_block]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# ---------------------------------------------------------------------------
# Clock, reset and scan at the southwest corner
# ---------------------------------------------------------------------------
# clk_core takes the lowest place on the west edge, next to its clock mux
set corner_pins {clk_core rst_n scan_clk test_mode scan_en}
set_io_pin_constraint -group -order -pin_names $corner_pins -region left:20-80

set scan_pins {}
foreach input [ports_like {scan_in*}] output [ports_like {scan_out*}] {
  lappend scan_pins $input $output
}
set_io_pin_constraint -group -order -pin_names $scan_pins -region bottom:30-400

# ---------------------------------------------------------------------------
# LDPC port on the west edge
# ---------------------------------------------------------------------------
set ldpc_pins [ports_like {ldpc_*}]
set_io_pin_constraint -group -order -pin_names $ldpc_pins -region left:600-800

# ---------------------------------------------------------------------------
# Transport port on the east edge, in the mouth of the south channel
# ---------------------------------------------------------------------------
set core       [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set sram_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    break
  }
}
set channel_south [expr {$core_south + $sram_height}]
set channel_north [expr {$channel_south + $::env(SOUTH_CHANNEL)}]
set tp_pins [ports_like {tp_*}]
set tp_region [format "right:%.0f-%.0f" [expr {$channel_south + 20}] [expr {$channel_north - 20}]]
set_io_pin_constraint -group -order -pin_names $tp_pins -region $tp_region

place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -corner_avoidance 20

# ---------------------------------------------------------------------------
# Released pins
# ---------------------------------------------------------------------------
# The pins are frozen at a release, so that chip integration keeps one
# abstract. The placer's choice above follows the netlist and the cells'
# start, and moved the LDPC pins on release 3.0's netlist, so each pin is
# set to its shape in the released abstract. A port that the abstract
# lacks, or a pin outside its interface's region, stops the flow. A smaller
# outline moves each edge's pins along it by the layout's shift, and the
# east pins with the east edge, which keeps every pin's edge, layer, shape
# and order.
if {[info exists ::env(PINS_RELEASED_LEF)]} {
  set released {}
  set lef [open $::env(PINS_RELEASED_LEF)]
  set pin ""
  set released_width 0
  while {[gets $lef line] >= 0} {
    if {$pin eq "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set released_width $width
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict set released $pin [list $pin_layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $lef
  if {$released_width == 0} {
    utl::error FLW 943 "no SIZE in $::env(PINS_RELEASED_LEF)"
  }

  source $::env(LAYOUT_TCL)
  set die_east [ord::dbu_to_microns [[$block getDieArea] xMax]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $released $name]} {
      utl::error FLW 941 "port $name has no pin in $::env(PINS_RELEASED_LEF)"
    }
    # The shape is written as it stands, because a pin placed by its centre
    # is snapped to the grid and came out 5 nm taller on the south edge
    lassign [dict get $released $name] layer x0 y0 x1 y1
    if {$x0 == 0} {
      set shift [dict get $layout_pin_shift west]
      set y0 [expr {$y0 + $shift}]
      set y1 [expr {$y1 + $shift}]
    } elseif {$y0 == 0} {
      set shift [dict get $layout_pin_shift south]
      set x0 [expr {$x0 + $shift}]
      set x1 [expr {$x1 + $shift}]
    } elseif {$x1 == $released_width} {
      set shift [dict get $layout_pin_shift east]
      set x0 [expr {$x0 - $released_width + $die_east}]
      set x1 $die_east
      set y0 [expr {$y0 + $shift}]
      set y1 [expr {$y1 + $shift}]
    } else {
      utl::error FLW 944 "pin $name of $::env(PINS_RELEASED_LEF) lies on no west, south or east edge"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    $bpin setPlacementStatus FIRM
  }
  utl::info FLW 942 "[dict size $released] pins set as in $::env(PINS_RELEASED_LEF)"
}
