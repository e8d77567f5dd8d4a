..
   ==========================================================================
   signoff_06.rst : release runs of release 3.0
   ==========================================================================

===================================================
Release runs of release 3.0 at 108 and 120 MHz
===================================================

1. Runs
=======

``make signoff`` was run from a clone of commit c87e406 with an empty build
folder and the locked folder beside it. It rebuilt the layout from the RTL,
to the final DEF of sha256 ef879c542f79, the same as the working build's
run int_05 and as a CI dry run's clean build, then wrote the feed points
and the hand-off views, which equalled the committed ones, and ran
``signoff run --release`` for ``signoff/weathervane_dmx.toml``. That run
ended in SIGNOFF FAIL on its fault check alone (31 checks passed, 9 of 11
faults caught):

::

   error clock_root_derated_late: the command fails without the fault: cp: cannot create regular file 'build/fault/parasitics/ff_n40C_1v95.spef': No such file or directory
   fail crossing_pair_apart: the command exited with 0 and did not print 'MISS crossing_skew_clk_core_clk_div2'

The first fault's command relied on a folder that only its build step
made, so the command failed on the clean copy. The second fault gave one
leaf of the ``clk_div2`` tree a weak inverter, which on release 3.0's
tree moved that leaf by 0.2 ns, far from the 0.7 ns limit. Commit c3ba9cc
mends both: the command makes its folder and takes the clean ss parasitics
when no fault wrote them, and the crossing fault turns the root buffer of
the ``clk_div2`` tree into a delay cell, 1.3 ns later at ss. Both were
played by hand on the release layout first: the first read 4.496 ns
without derate and 4.721 ns with it (``MISS insertion_clk_core``), the
second gave ``MISS crossing_skew_clk_core_clk_div2`` at 1.346 ns. The 120
MHz run was stopped, the clone brought to commit c3ba9cc by ``git pull``,
and ``make signoff`` run again in it. The change touches only the faults'
configuration, so make rebuilt nothing of the layout (the final DEF kept
its checksum) and both release runs ran again.

.. table:: Release runs

   ============================ ============= ===================================== ==========
   Configuration                Verdict       Checks                                Time (min)
   ============================ ============= ===================================== ==========
   weathervane_dmx              SIGNOFF PASS  32 passed; frozen and levels N/A      40
   weathervane_dmx_120          SIGNOFF PASS  32 passed; frozen and levels N/A      40
   ============================ ============= ===================================== ==========

The 108 MHz run's verdicts are below, in the order printed.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 18 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 28 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  crossings    3 of 3 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  placement    4 of 4 items passed, 213 s
   PASS  antenna      1 of 1 items passed, 258 s
   PASS  grid         7 of 7 items passed, 289 s
   PASS  parasitics   3 of 3 items passed, 322 s
   PASS  electrical   19 of 19 items passed, 322 s
   PASS  mutants      2 of 2 items passed, 323 s
   PASS  slack        42 of 42 items passed, 325 s
   PASS  corners      12 of 12 items passed, 325 s
   PASS  macros       7 of 7 items passed, 369 s
   PASS  exceptions   3 of 3 items passed, 540 s
   PASS  clocks       16 of 16 items passed, 540 s
   PASS  constrained  19 of 19 items passed, 542 s
   PASS  sdc          21 of 21 items passed, 543 s
   PASS  power        4 of 4 items passed, 674 s
   PASS  gatesim      24 of 24 items passed, 713 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  rtl          7 of 7 items passed, 807 s
   PASS  routing      6 of 6 items passed, 838 s
   PASS  lvs          10 of 10 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 2108 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 213 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS weathervane_dmx: 32 passed; not applicable: frozen, levels

The 120 MHz run ended in ``SIGNOFF PASS weathervane_dmx_120: 32 passed;
not applicable: frozen, levels``, with the same fault and record results.
The whole ``make signoff`` in the clone took 77 minutes, and the clone's
tree stayed clean: the views and feed points that it writes equal the
committed ones. The final DEF kept sha256 ef879c542f79 through both
``make signoff`` runs.

2. Figures
==========

The main figures of release 3.0 are given below for each grade, from the
release runs' reports.

.. table:: Sign-off figures of release 3.0

   ============================== ===================== ===================== ==========
   Figure                         108 MHz               120 MHz               Limit
   ============================== ===================== ===================== ==========
   setup slack, func, ss          +1.154 ns             +0.304 ns             >= 0
   hold slack, ff                 +0.143 ns             +0.143 ns             >= 0
   setup slack, shift, ss         +15.61 ns             +15.61 ns             >= 0
   clock skew (sign-off's own)    0.254 ns              same tree
   port skew                      0.133 ns              same tree
   IR drop, worst rail            0.48%                 0.53%                 3%
   power on the workload          183.2 mW              203.6 mW
   utilization                    56.7%                 same layout
   router and deck DRC            0                     0                     0
   lines and branches covered     99.86%, 98.24%        same                  90%, 90%
   mutants caught                 26 of 30, 17 of 20    same                  26, 14
   synthesized cells              94,748                same netlist
   ============================== ===================== ===================== ==========

The record check compared these with the rows that runs with ``--record``
wrote on run int_04 (built at commit 87e3a3e, rows committed in
93441ae), the layout before the last pin
change, and found all within 2%: setup at 120 MHz reads +0.304 ns against
+0.414 ns there, 1.3% of the period.

3. Project checks
=================

The project's checks ran after the two release runs on the same layout,
its chain report and the 108 MHz run's parasitics, and all passed:

::

   reset_phases                 BENCH PASS, exit 0, 0 design assertion messages
   13 passed, 0 failed          (floorplan and scan targets)
   PINS PASS                    (pin order and abstract pins equal release 2.2's)
   SCAN SHIFT PASS: 16 chains, 11403 flops, 3629 cycles
   CLOCK REPORT PASS: func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   EXIT REPORT PASS:  func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   SPARE REPORT PASS: build/flow/6_final.def

The spare report was not yet among ``make signoff``'s checks in this run.
It was added (commit 3ec4966) and run in the same clone on the same
layout right after: 154 clusters of 2,259 cells, the farthest register
142.9 um from a cluster, and 2,105 of 2,105 unused outputs with a free
access point. The reports are kept in ``runs/reports/``. ``clk_core``
lies at 3.284 to 3.522 ns at ss (3.698 ns derated), with skew of 0.238 ns
in func mode and 0.353 ns in shift mode, and the hold from ``clk_core`` to
``clk_div2`` at ff is 0.233 ns.

4. Not checked
==============

* Paths through the SRAMs, their power and therefore the IR drop rest on
  the SRAMs' typical-only view.
* DRC leaves out density, and the SRAMs are black boxes in DRC and LVS.
* The passing release runs ran in the clone of commit c87e406 brought to
  commit c3ba9cc, on the build of the first, failed run, not in a second
  empty folder. Only the faults' configuration differed, and the layout's
  files kept their checksums.
* Equivalence of the synthesized netlist rests partly on random cycles for
  24 of 34,940 compare points, as the release runs' notes say.

