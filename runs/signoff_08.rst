..
   ==========================================================================
   signoff_08.rst : release runs of the compact derivative C1.0
   ==========================================================================

==============================================================
Release C1.0: make signoff-compact from a clean clone
==============================================================

1. Runs
=======

``make signoff-compact`` ran in a clean clone of commit 364247f, with an
empty build folder and the locked folder beside it, and nothing in the
clone was changed or pulled while it ran. It rebuilt the product's
netlist and the derivative's layout from the RTL, to the final DEF of
sha256 fdcf964c08ee, the same as the working build's run compact_02, then
wrote the feed points and the hand-off views, which equalled the
committed ones, and ran ``signoff run --release`` for both configurations
and then the project's checks.

The first 108 MHz release run was killed by the kernel for want of memory
after 19 minutes, when its IR check had passed, because a trial of CI's
compact list was running beside it on the same machine (two routing and
slack runs). That trial was stopped, and the 108 MHz release run was run
again in the same clone, with nothing changed, once the 120 MHz run had
left room, into a folder of its own (``build/signoff_full_compact_rerun``).
The project's checks that read the 108 MHz run's parasitics and power ran
again on that folder.

The make target itself ended in error at that commit on one of its own
checks: the 120 MHz power breakdown expected the product's configuration
name in the derivative's report (``POWER BREAKDOWN FAIL: ... is a run of
weathervane_dmx_compact_120, not of weathervane_dmx_120``). The make
include was fixed afterwards (commit aaf3f70), and both breakdowns were
run in the same clone with the configuration's name given on the command
line.

.. table:: Release runs

   ================================ ============= ===================================== ==========
   Configuration                    Verdict       Checks                                Time (min)
   ================================ ============= ===================================== ==========
   weathervane_dmx_compact          SIGNOFF PASS  32 passed; frozen and levels N/A      47
   weathervane_dmx_compact_120      SIGNOFF PASS  32 passed; frozen and levels N/A      47
   ================================ ============= ===================================== ==========

The 108 MHz run's verdicts (second run) are below, in the order printed.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  crossings    3 of 3 items passed, 200 s
   PASS  grid         7 of 7 items passed, 215 s
   PASS  macros       7 of 7 items passed, 250 s
   PASS  placement    4 of 4 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  electrical   19 of 19 items passed, 340 s
   PASS  parasitics   3 of 3 items passed, 340 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  corners      12 of 12 items passed, 350 s
   PASS  exceptions   3 of 3 items passed, 541 s
   PASS  clocks       16 of 16 items passed, 542 s
   PASS  constrained  19 of 19 items passed, 542 s
   PASS  sdc          21 of 21 items passed, 542 s
   PASS  mutants      2 of 2 items passed, 703 s
   PASS  power        4 of 4 items passed, 914 s
   PASS  routing      6 of 6 items passed, 923 s
   PASS  gatesim      24 of 24 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  rtl          7 of 7 items passed, 1111 s
   PASS  lvs          10 of 10 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 2651 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 215 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS weathervane_dmx_compact: 32 passed; not applicable: frozen, levels

The goals hold the die area, 6,595,594 um2 against at most
6,600,000 um2, and the workload power, 127.24 against at most 170 mW at
108 MHz and 141.49 against at most 189 mW at 120 MHz. The record check
compared the figures with the rows that runs with ``--record`` had written
on compact_02 in the working build (commit 192d391), and found all 18
equal within 2%.

2. Figures
==========

The main figures of release C1.0 are given below for each grade, from the
release runs' reports.

.. table:: Sign-off figures of release C1.0

   ============================== ===================== ===================== ==========
   Figure                         108 MHz               120 MHz               Limit
   ============================== ===================== ===================== ==========
   setup slack, func, ss          +1.271 ns             +0.373 ns             >= 0
   hold slack, ff                 +0.061 ns             +0.061 ns             >= 0
   setup slack, shift, ss         +15.91 ns             +15.91 ns             >= 0
   clock skew (sign-off's own)    0.307 ns              same tree
   port skew                      0.152 ns              same tree
   IR drop, VDD and VSS           0.30%, 0.30%          0.33%, 0.33%          3%
   power on the workload          127.24 mW             141.49 mW             170, 189
   die area                       6,595,594 um2         same layout           6,600,000
   utilization                    69.0%                 same layout
   router and deck DRC            0                     0                     0
   lines and branches covered     99.86%, 97.78%        same                  90%, 90%
   mutants caught                 26 of 30, 17 of 20    same                  26, 14
   synthesized cells              94,611                same netlist
   ============================== ===================== ===================== ==========

3. Faults
=========

The faults of the project's checks find their targets by role and take
their size from the layout (design review, finding K3). Their margins on
the derivative were read by planting each in a copy of the working
build's layout compact_02 and running its check, before the release
runs, and are given below.

.. table:: Fault margins on compact_02

   =========================== ======================================== ===================================
   Fault                       Target found                             Check with the fault
   =========================== ======================================== ===================================
   ``scan_input_reconnected``  a scan input of chain 0 moved to chain 1 chain 0 fails from cycle 1,436
   ``clock_tap_delay_cell``    ``clock_tap_north_1``, the first north   latest ``clk_core`` register at
                               buffer tap                               4.983 ns derated, 0.483 ns over
   ``clock_root_derated_late`` 0.271 pF on the ``clk_core`` root net,   4.380 ns without derate, 4.598 ns
                               solved for 4.375 ns without derate       with it, 0.098 ns over
   ``crossing_pair_apart``     the ``clk_div2`` root inverter as        0.857 ns of crossing skew,
                               ``clkinv_1`` and 0.073 pF at the gate's  0.157 ns over
                               output, solved for 0.85 ns
   ``spare_cluster_removed``   ``spare_095``, whose loss leaves a       a register 274.7 um from a cluster,
                               register farthest from the next cluster  124.7 um over
   ``spare_output_covered``    ``spare_000_inv_0``                      2 of 2,105 outputs without access
   ``ldpc_pin_off_west_edge``  ``ldpc_valid`` on the east edge          pin sides fail
   ``abstract_pin_dropped``    ``tp_ready`` left out of the abstract    views check fails
   =========================== ======================================== ===================================

The crossing fault's swap alone gave 0.496 ns on the derivative and passed
the exit report, so it gained the load. On release 3.1's layout the swap
alone gives 0.951 ns, and ``crossing_cap.py`` adds no load there (tried by
hand on that layout with the new fault, which passed its clean run and
failed its faulted one).

4. Project checks
=================

The project's checks ran in the same clone on the same layout, its chain
report and the release runs' parasitics and activity, the clock, exit and
108 MHz power reports again on the second 108 MHz run's folder, and all
passed:

::

   reset_phases                 BENCH PASS, exit 0, 0 design assertion messages
   14 passed, 0 failed          (floorplan and scan targets of compact.tcl, utilization 68.3% of the core)
   PINS PASS                    (pin order and abstract pins: edges, order, directions, layers and shape sizes of release 3.0's)
   SPARE REPORT PASS: build/flow_compact/6_final.def
   SCAN SHIFT PASS: 16 chains, 11403 flops, 3629 cycles
   CLOCK REPORT PASS: func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   EXIT REPORT PASS:  func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   workload: BENCH PASS, exit 0, 10 s (power shares: 102 rows over 174220 clk_core cycles after reset)
   POWER BREAKDOWN PASS: 127.241 mW against sign-off's 127.241 mW (-0.00 %, within 1 %), standard cells 29.579 mW against 43.5 mW
   POWER BREAKDOWN PASS: 141.489 mW against sign-off's 141.489 mW (-0.00 %, within 1 %), standard cells 32.866 mW against 48.3 mW

The reports are kept in ``runs/reports/compact``. ``clk_core`` lies at
3.346 to 3.595 ns at ss in func mode (3.775 ns derated, 3.768 ns in
shift), with skew of 0.249 ns in func mode and 0.403 ns within
``scan_clk`` in shift mode, and the forwarded pins at 3.877 ns derated at
most. Crossing flop pairs lie within 0.243 ns at ss. The worst clock pin
slew is 0.344 ns at ss and 0.167 ns at ff. The hold from ``clk_core`` to
``clk_div2`` at ff is 0.298 ns, and back 0.318 ns. The spare clusters
reach every register within 141.4 um, and 2,105 of 2,105 unused spare
outputs keep a free access point.

5. Not run
==========

The product's release runs were not repeated for this release, since its
layout is unchanged (CI compares its final DEF with release 3.1's by
checksum). The product's configurations gained the layout variables and
the role-based faults, and only the crossing fault was tried by hand on
the product's layout. The SRAM figures rest on their typical-only view and
are estimates.
