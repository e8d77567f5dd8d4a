# ===========================================================================
# synth.tcl : gatesyn script for weathervane_dmx
# ===========================================================================

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)

set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The slow corner comes first, since the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
# Registers keep their names and polarity so that sign-off's RTL check and
# equivalence checking can pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred clock gates get their test enable tied low here. The layout's
# scan swap joins it to scan_en.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# Units stay apart so that cells carry their unit's name into layout
set_keep_hierarchy $::env(SYNTH_UNITS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v
write_register_record -flat $out/registers.tsv

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
