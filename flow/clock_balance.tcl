# ===========================================================================
# clock_balance.tcl : pad the trees below the taps to one latency
# ===========================================================================

# The tree builder balances each tree below a tap or a clock gate on its
# own, so the trees differ by the trunk before them. Each early tree gets
# delay cells at the input of its root cell until its mean register latency
# at ss lies within a step of the latest tree's. The divided clocks hang on
# gates like the phase gates and are aimed a little earlier.

set block [ord::get_db_block]
set tolerance    0.08
set pad_cells    {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_16}

source $::env(FLOW_DIR)/clock_trees.tcl

# Root cells of the trees, with the input pin that takes the padding
set roots {}
foreach name $::clock_tree_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  dict set roots $name "[$inst getName]/$input"
}

set target 0.0
dict for {name pin} $roots {
  set lead [tree_lead [file dirname $pin]]
  set target [expr {max($target, [tree_latency [$block findNet $name]] + $lead)}]
}
utl::info FLW 961 [format "clk_core trees padded to %.3f ns" $target]

# Cells are tried from the longest delay down, and one that overshoots
# the aim is taken out again.
dict for {name pin} $roots {
  set aim [expr {$target - [tree_lead [file dirname $pin]]}]
  set net [$block findNet $name]
  set root [$block findInst [file dirname $pin]]
  lassign [$root getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set added 0
  set latency [tree_latency $net]
  while {$added < 16 && $aim - $latency > $tolerance} {
    set placed 0
    foreach cell $pad_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
        -buffer_name clock_pad -net_name clock_pad_net]
      estimate_parasitics -placement
      set trial [tree_latency $net]
      if {$trial <= $aim + $tolerance} {
        set_dont_touch $buffer
        set latency $trial
        set placed 1
        incr added
        break
      }
      remove_buffers [get_full_name $buffer]
      estimate_parasitics -placement
    }
    if {!$placed} break
  }
  utl::info FLW 962 [format "%s: %.3f ns, aim %.3f ns, %d pad cells" $name $latency $aim $added]
}
