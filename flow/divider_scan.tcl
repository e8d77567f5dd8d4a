# ===========================================================================
# divider_scan.tcl : delay on scan paths out of the clock dividers
# ===========================================================================

# The divider flops are clocked about 1 ns ahead of the rest of clk_core,
# and their outputs are clock nets, which hold repair leaves alone. A scan
# input that such a flop drives gets a delay cell of its own, whose net
# repair can then pad further.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_reset\.u_div[24]\.} [$inst getName]]} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} continue
    set pin "[[$iterm getInst] getName]/SCD"
    set cell [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [get_pins $pin] \
      -buffer_name divider_scan -net_name divider_scan_net]
    utl::info FLW 971 "delay cell before $pin"
  }
}
