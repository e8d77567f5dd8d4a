# ===========================================================================
# clock_trees.tcl : latency of the trees below the taps and gates
# ===========================================================================

# A pin ahead of an inverting tap carries the registers' rising edge as a
# fall, so such pins are read on the falling edge.
proc clock_arrival {pin {edge rise}} {
  set value [get_property [get_pins $pin] arrival_max_$edge]
  return [expr {$value eq "" ? 0.0 : $value}]
}

# Register clock pins reached from a net through clock buffers and inverters
proc tree_sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # A buffer left without a load ends its branch
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        lappend queue [$output getNet]
      } elseif {[[$inst getMaster] isBlock] || [regexp {__(df|sdf|edf|sedf|sdlclkp|dlclkp)} $master]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {![regexp {__(dl[a-z]*|diode)_} $master]} {
        # The tree builder also takes inverting buffers (bufinv on run
        # int_02), and a tree read through a cell that is missed here
        # loses every sink behind it, so any other cell stops the flow.
        # Lockup latches close on the other edge, and antenna diodes are
        # loads alone, so neither counts.
        error "clock tree reaches [$inst getName] ($master), which is neither a buffer nor a sink"
      }
    }
  }
  return $found
}

proc tree_latency {net} {
  set sum 0.0
  set pins [tree_sinks $net]
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

# The divided trees are aimed earlier than the rest, because their
# forwarded clock pins lie 0.3 ns after their registers, and because the
# clk_core to clk_div2 crossing holds the thinnest hold margin at ff.
set ::divided_lead 0.10

proc tree_lead {root_name} {
  expr {[regexp {^u_clock_reset\.u_div[24]_gate\.} $root_name] ? $::divided_lead : 0.0}
}
