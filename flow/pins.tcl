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
