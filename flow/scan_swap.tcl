# ===========================================================================
# scan_swap.tcl : scan flops and clock gate test enables
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Scan enable net
# ---------------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 921 "the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# ---------------------------------------------------------------------------
# Flops to scan flops
# ---------------------------------------------------------------------------
# Each kit flop has a scan twin of the same name with an s in front (dfrtp
# to sdfrtp, edfxtp to sedfxtp), with SCD and SCE added. The twin replaces
# the flop under its own name, so register names stay as synthesis wrote
# them. SCD stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> kind]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "[$inst getName] ([$master getName]) has no scan twin"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$scan findITerm SCE] connect $scan_en
  incr swapped
}
utl::info FLW 923 "$swapped flops swapped to scan flops"

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------
# Synthesis ties each gate's SCE low. In shift every gate must pass the
# clock, so SCE joins scan_en and the ties that it leaves idle go.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SCE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $scan_en
  incr gates
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    if {[string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
      set idle 1
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { set idle 0 }
      }
      if {$idle} { odb::dbInst_destroy $driver }
    }
  }
}
utl::info FLW 924 "$gates clock gates take their test enable from scan_en"
