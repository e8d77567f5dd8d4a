# ===========================================================================
# sram_outputs.tcl : one buffer at each SRAM read data pin
# ===========================================================================

# A dout0 pin may drive 27.6 fF, which about 200 um of wire alone exceeds.
# Each pin gets its own buffer beside it, kept from later repair, so that
# the wire to the slice registers hangs on the buffer and not on the pin.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_dout -net_name sram_dout_net]
    set_dont_touch $buffer
    incr count
  }
}
utl::info FLW 941 "$count SRAM read data pins buffered"
