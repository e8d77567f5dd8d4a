..
   ==========================================================================
   release_c1.0.rst : release notes of the compact derivative C1.0
   ==========================================================================

=======================================
Weathervane-DMX C1.0 release notes
=======================================

1. Release
==========

Release C1.0 of Weathervane-DMX is a compact derivative of release 3.1 for
a chip without room for the full outline. It has release 3.1's RTL,
netlist, function, SRAMs, pins, pin order and both speed grades, laid out
in a die of 3,038.66 x 2,170.56 um (6.596 mm2) against the product's
3,351.0 x 2,393.6 um (8.021 mm2). Release 3.1 stays the product and its
signed-off layout. Both layouts come from one flow at one commit, each
with its own build folders: ``LAYOUT=compact`` picks the derivative's
outline, SRAM places, fences, trunk spines and pin shifts
(``flow/layouts/compact.tcl`` and ``compact.mk``). Its configurations are
``signoff/weathervane_dmx_compact.toml`` at 108 MHz and
``signoff/weathervane_dmx_compact_120.toml`` at 120 MHz, which include
the locked limits of each grade with a die area goal of 6,600,000 um2 or
less. Its hand-off views stand in ``views/compact``.

The release layout is run compact_02, with a final DEF of sha256
fdcf964c08ee, built at commit 8ffe153 and unchanged since. The record
rows of both configurations come from runs with ``--record`` on that
layout (commit 192d391). ``make signoff-compact`` in a clean clone of
commit 364247f, with an empty build folder and the locked folder beside
it, rebuilt the same layout and views, and both release runs ended in
SIGNOFF PASS (32 checks passed each, frozen and levels not applicable),
with the lock compared, every configured fault caught and the figures
within 2% of the recorded rows. The project's own checks then passed on
the same layout at both grades (run record signoff_08). The first 108 MHz
run in that clone was killed for want of memory by a job running beside
it, and was run again in the same clone, and the make target's power
breakdown expected the product's configuration name, which commit aaf3f70
mends. Both are told in the run record.

2. Outline
==========

The outline was derived from release 3.1's placed area and from what each
region of release 3.1 carries (run record outline_compact). The die keeps
the product's insets and row grid and ends at the largest whole row under
6.6 mm2. The core is 2,999.66 x 2,132.48 um (6.397 mm2). Four SRAM
columns leave 267.26 um of the width, and release 3.1's measured gap
crossings decide how it is shared: the first column gap, whose met4
tracks between B4 and B5 are 78% used on release 3.1, widens from 60.26 to
80.26 um, the other two narrow to 20 um without rows, since their
crossings need 16.4 and 12.0 um, and the west strip takes the other
147 um. The south channel, 6% filled on release 3.1, narrows to
162.82 um, and the north channel takes 715.22 um. The writer and the
configuration unit move from the west strip to the west end of the north
channel, and the transport and scan pins move along their edges.

Two arrangements were judged at placement and global routing before any
was routed. The nine banks in three rows of three with the FIFOs turned at
the east edge left 6,200 tracks of overflow and -3.39 ns of setup, and
would need a power grid of their own for the turned FIFOs. Three rows of
four left 1,824 tracks with 50 um gaps, and 556 with the gaps above,
against 136 on release 3.1, with no setup miss.

3. Figures
==========

The table below gives release 3.1's figures and the derivative's side by
side. Slack, power, IR drop, area and wire length come from each
release's sign-off runs, the clock figures from the clock and exit reports
on each layout's extracted parasitics, and the spare figures from the
spare report.

.. table:: Release 3.1 against C1.0

   ================================= ================= ================= =============
   Figure                            Release 3.1       C1.0              Limit
                                     (gate_02)         (compact_02)
   ================================= ================= ================= =============
   die                               8,020,954 um2     6,595,590 um2     6,600,000 um2
                                                                         (C1.0)
   core                              7.80 mm2          6.397 mm2
   utilization after routing         56.8%             69.0%
   standard cell area                945,194 um2       952,958 um2
   wire length                       n/a               5.02 m
   setup slack, 108 MHz, ss          +1.096 ns         +1.271 ns         >= 0
   setup slack, 120 MHz, ss          +0.289 ns         +0.373 ns         >= 0
   hold slack, ff                    +0.095 ns         +0.061 ns         >= 0
   hold at ff, ``clk_core`` to       0.244 ns          0.298 ns          >= 0
   ``clk_div2``
   latest ``clk_core``, ss, without  3.632 ns          3.595 ns          aim 4.0 ns
   derate
   latest ``clk_core``, ss, derated, 3.814, 3.825 ns    3.775, 3.768 ns   4.5 ns
   func and shift
   forwarded pins, ss, derated       3.854 ns          3.877 ns          5.0 ns
   skew within ``clk_core``, ss      0.316 ns          0.249 ns          0.6 ns
   skew within ``scan_clk``, shift   0.349 ns          0.403 ns          0.6 ns
   crossing skew                     0.112 ns          0.243 ns          0.7 ns
   clock pin slew, ss and ff         0.367, 0.170 ns   0.344, 0.167 ns   0.40 ns
   static IR drop, worst rail, 108   0.35%, 0.39%      0.30%, 0.33%      3%
   and 120 MHz
   power on the workload, 108 and    127.46, 141.73 mW 127.24, 141.49 mW 170, 189 mW
   120 MHz
   standard cells' power, 108 and    29.80, 33.11 mW   29.58, 32.87 mW   43.5, 48.3 mW
   120 MHz
   spare reach                       142.8 um          141.4 um          150 um
   spare outputs with a free access  2,105 of 2,105    2,105 of 2,105    every output
   point
   pins and pin order                release 3.0's     release 3.0's     equal
                                                       edges and order
   ================================= ================= ================= =============

The trunk reaches the derivative's far north tap in 1.93 ns, and its
latest register lies 0.04 ns earlier than the product's, although every
tree is padded to the latest ones, those below the gate copies (run record
layout_03_compact). The crossing skew doubles to 0.243 ns, from the reset
synchronizer in the middle of the north channel to the LDPC port's
registers, and stays well within 0.7 ns.
The thinnest margin is the hold at ff within ``clk_core``: a scan chain
step into the ungated registers of a bank slice, as on release 3.1, which
the derivative's trees leave 0.034 ns thinner. The power is release
3.1's within 0.2%, since the netlist and activity are the same and the
wires are shorter.

4. Open items
=============

The pending list is empty. The items below are known weaknesses.

* The hold at ff within ``clk_core`` keeps 0.061 ns, on scan chain steps
  into the slices' ungated registers on the latest tree (north tap 1).
  The two fixes named in run record hold_02_clock_core_ff were not tried.
* The 20 um gaps hold no rows and carry 24 and 30 signals each on the
  placed layout. Routing closed with no violation, but they leave about
  half their tracks free, and a change that adds crossings there must be
  judged at global routing.
* The SRAM timing, power and IR figures rest on the SRAMs' typical-only
  view and are estimates.
* A sign-off run at release 3.1's commit compares today's lock, which holds
  the derivative's limits files, so its lock check fails there, and
  release 3.1 stands on its record (run record signoff_07).
* Every open item of release 3.1 holds for the derivative, which has the
  same netlist.
