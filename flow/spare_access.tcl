# ===========================================================================
# spare_access.tcl : keep-outs over spare outputs during detailed routing
# ===========================================================================

source $::env(FLOW_DIR)/spare_pins.tcl

# A spare output has no net, so the router may run other nets' met1 over
# all of its access points, and a later metal change could not reach it.
# One met1 keep-out of a via pad's size over one access point of each
# output holds that point free. flow/spare_release.tcl removes them.
set block [ord::get_db_block]
set met1  [[ord::get_db_tech] findLayer met1]

# Cells by 10 um bucket, to find each spare's neighbours. The flow sources
# this file inside a procedure, so the table is declared global.
global bucket cells
set bucket [ord::microns_to_dbu 10]
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend cells "$bx $by" $inst
    }
  }
}
proc neighbours {inst} {
  set box [$inst getBBox]
  set reach 1000
  set found {}
  for {set bx [expr {([$box xMin] - $reach) / $::bucket}]} {$bx <= ([$box xMax] + $reach) / $::bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $reach) / $::bucket}]} {$by <= ([$box yMax] + $reach) / $::bucket} {incr by} {
      if {![dict exists $::cells "$bx $by"]} continue
      foreach other [dict get $::cells "$bx $by"] {
        if {$other eq $inst || $other in $found} continue
        set near [$other getBBox]
        if {[$near xMax] + $reach < [$box xMin] || [$near xMin] - $reach > [$box xMax] ||
            [$near yMax] + $reach < [$box yMin] || [$near yMin] - $reach > [$box yMax]} continue
        lappend found $other
      }
    }
  }
  return $found
}

set count 0
set missing {}
foreach iterm [spare_outputs $block] {
  set point [keepout_point $iterm [neighbours [$iterm getInst]]]
  if {$point eq ""} {
    lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    continue
  }
  lassign $point x y
  odb::dbObstruction_create $block $met1 [expr {$x - $::access_pad}] [expr {$y - $::access_pad}] \
    [expr {$x + $::access_pad}] [expr {$y + $::access_pad}]
  incr count
}
if {[llength $missing]} {
  utl::error FLW 977 "[llength $missing] spare outputs have no access point: [lrange $missing 0 4]"
}
utl::info FLW 978 "$count spare outputs hold a met1 keep-out over one access point"
