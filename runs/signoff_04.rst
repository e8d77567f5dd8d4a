..
   ==========================================================================
   signoff_04.rst : release runs of release 2.1 on the ECO layout
   ==========================================================================

===============================================================
Release runs of the ECO layout at 108 and 120 MHz (release 2.1)
===============================================================

1. Runs
=======

``make signoff`` was run from a fresh clone of commit 9162cac with an
empty build folder and the locked folder beside the clone. It rebuilt
``route_11`` from release 2.0's unchanged sources, whose final DEF had the
released sha256 ea1b021eeb73, ran the ECO stage on it (final DEF sha256
f8e437b82d3f, the same as the working build's), wrote the feed points, the
frozen table's exceptions and the views of the ECO layout, ran
``signoff run --release`` for ``signoff/weathervane_dmx_eco.toml`` and
then ``signoff/weathervane_dmx_eco_120.toml``, and then the project's own
checks on the ECO layout. The clone's tree stayed clean: the frozen table
and the feed points that the build writes equal the committed ones.

The clone built the same ECO layout as the working build that recorded
``runs/signoff.csv``. The whole ``make signoff`` took 104 minutes on 15
cores from the empty build folder, the release runs about 40 minutes
each.

.. table:: Release runs

   ========================= ============= ===================================== ==========
   Configuration             Verdict       Checks                                Time (min)
   ========================= ============= ===================================== ==========
   weathervane_dmx_eco       SIGNOFF PASS  33 passed; levels N/A                 47
   weathervane_dmx_eco_120   SIGNOFF PASS  33 passed; levels N/A                 39
   ========================= ============= ===================================== ==========

The 108 MHz run's verdicts are below, in the order printed.

::

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  slack        42 of 42 items passed, 423 s
   PASS  frozen       6 of 6 items passed, 576 s
   PASS  clocks       16 of 16 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  ir           2 of 2 items passed, 993 s
   PASS  rtl          7 of 7 items passed, 1099 s
   PASS  lvs          10 of 10 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 2567 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       6 of 6 items passed, 188 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS weathervane_dmx_eco: 33 passed; not applicable: levels

The frozen check compared the ECO layout with ``route_11``'s DEF and found
no change outside its exceptions in placement, pins, pin order, outline or
clock tree; its exceptions allowed 2 removed cells and 146 new clock sinks
(3 new flops and 143 spare flops), and every name of them matched a
change. The other checks of the 108 MHz run (design, bench, size,
structure, crossings, grid, placement, antenna, macros, parasitics,
electrical, corners, coverage, exceptions, constrained, sdc, power,
routing) passed too. The 120 MHz run ended in ``SIGNOFF PASS
weathervane_dmx_eco_120: 33 passed; not applicable: levels``.

2. Runs that failed first
=========================

Two earlier clean clones of the same work failed and set the last
changes, on a layout whose netlist, cones and repair were the same:

* Commit 2a2be26: the 108 MHz release run failed ``rebuilt`` on the ECO
  views, whose headers held the checksum of the router's database, which
  differs from run to run while the DEF does not, and ``clocks``, on 439
  register clock pins over the 150 ps slew limit at tt after the spare
  flops joined ungated leaves two to one. The views now name the ECO DEF,
  and each spare flop takes the leaf, gated by phase or not, that needs
  the least wire, one to a leaf (run record eco_02, section 4).
* Commit 0720e3a: the 108 MHz release run passed every check but
  ``goals``, with 489 rerouted nets against a bound of 470 set before the
  spare flops took one leaf each. The bound is now 520, derived in run
  record eco_02, section 7. Its 120 MHz release run was stopped to keep
  memory for the next clone, after its routing check had passed.

The faults, record, frozen, LVS and DRC checks passed in the runs of
commit 0720e3a on the same layout as the release.

3. Figures
==========

The main figures of the ECO layout are given below for each grade, from
the release runs' reports.

.. table:: Sign-off figures of the ECO layout

   ============================== ===================== ===================== ==========
   Figure                         108 MHz               120 MHz               Limit
   ============================== ===================== ===================== ==========
   setup slack, func, ss          +1.245 ns             +0.450 ns             >= 0
   hold slack, ff                 +0.098 ns             +0.098 ns             >= 0
   setup slack, shift, ss         +15.71 ns             +15.71 ns             >= 0
   clock skew (sign-off's own)    0.459 ns              same tree
   port skew                      0.284 ns              same tree
   IR drop, VDD and VSS           0.48%, 0.46%          0.53%, 0.51%          3%
   power on the workload          180.4 mW              200.5 mW
   utilization                    56.7%                 same layout
   router and deck DRC            0                     0                     0
   lines and branches covered     99.86%, 98.24%        same                  90%, 90%
   mutants caught                 26 of 30, 17 of 20    same                  26, 14
   cells added, removed           2,188, 2              same                  2,300, 10
   cells moved, resized           0, 0                  same                  0, 10
   nets rerouted                  489                   same                  520
   ============================== ===================== ===================== ==========

Against release 2.0 (run record signoff_03), setup at 120 MHz moved from
+0.446 to +0.450 ns and hold at ff from +0.099 to +0.098 ns, and the
block's worst paths are release 2.0's. The new paths of the ECO keep
+0.787 ns of setup at ss at 120 MHz in the stage's own estimate (run
record eco_02). The mutant survivors are those of release 2.0's draw but
the bank 7 credit mutant, which the appended frames catch, each answered
in run record verification_04.

4. Project checks
=================

The project's checks ran after the two release runs on the same ECO
layout, its chain report and each grade's parasitics, and all passed but
the spare report, whose one miss is listed:

::

   SCAN SHIFT PASS: 16 chains, 11403 flops, 3634 cycles
   CLOCK REPORT PASS: func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   EXIT REPORT PASS:  func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   reset_phases                 BENCH PASS, exit 0, 0 design assertion messages
   13 passed, 0 failed          (floorplan and scan targets)
   PINS PASS
   MISS spare_reach gen_bank\[5\].u_slice.rs_mask\[0\]$_DFFE_PN0P_ lies 189.7 um from the nearest cluster, over 150 um
   SPARE REPORT FAIL, open in tb/pending

The reports are kept in ``runs/reports/eco_*``. The clock report gives
``clk_core`` at 3.888 to 4.314 ns at ss (4.530 ns derated), skew 0.427 ns
in func mode and 0.493 ns in shift mode, and crossing skew of 0.319 ns at
most.

5. Not checked
==============

* Paths through the SRAMs, their power and therefore the IR drop rest on
  the SRAMs' typical-only view.
* DRC leaves out density, and the SRAMs are black boxes in DRC and LVS.
* The derated ``clk_core`` insertion, which the project does not judge,
  is 4.530 ns in func mode and 4.547 ns in shift mode at ss.
