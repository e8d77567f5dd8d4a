..
   ==========================================================================
   signoff_07.rst : release runs of release 3.1
   ==========================================================================

===================================================
Release runs of release 3.1 at 108 and 120 MHz
===================================================

1. Runs
=======

``make signoff`` was run once, from a clone of commit 69a8a2c with an
empty build folder and the locked folder beside it, and nothing in the
clone was changed or pulled while it ran. It rebuilt the layout from the
RTL, to the final DEF of sha256 e66f29b27d7d, the same as the working
build's run gate_02, then wrote the feed points and the hand-off views,
which equalled the committed ones, and ran ``signoff run --release`` for
both configurations and then the project's checks. The whole run took
109 minutes and left the clone's tree clean.

.. table:: Release runs

   ============================ ============= ===================================== ==========
   Configuration                Verdict       Checks                                Time (min)
   ============================ ============= ===================================== ==========
   weathervane_dmx              SIGNOFF PASS  32 passed; frozen and levels N/A      42
   weathervane_dmx_120          SIGNOFF PASS  32 passed; frozen and levels N/A      48
   ============================ ============= ===================================== ==========

The 108 MHz run's verdicts are below, in the order printed.

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 23 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  crossings    3 of 3 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  grid         7 of 7 items passed, 265 s
   PASS  placement    4 of 4 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  antenna      1 of 1 items passed, 322 s
   PASS  electrical   19 of 19 items passed, 383 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  slack        42 of 42 items passed, 390 s
   PASS  corners      12 of 12 items passed, 390 s
   PASS  macros       7 of 7 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 630 s
   PASS  exceptions   3 of 3 items passed, 630 s
   PASS  constrained  19 of 19 items passed, 630 s
   PASS  sdc          21 of 21 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 761 s
   PASS  power        4 of 4 items passed, 780 s
   PASS  gatesim      24 of 24 items passed, 784 s
   PASS  ir           2 of 2 items passed, 891 s
   PASS  routing      6 of 6 items passed, 924 s
   PASS  rtl          7 of 7 items passed, 969 s
   PASS  lvs          10 of 10 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 2384 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       11 of 11 items passed, 165 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS weathervane_dmx: 32 passed; not applicable: frozen, levels

The goals include the workload power goal of the locked limits, 127.46
against at most 170 mW at 108 MHz and 141.73 against at most 189 mW at
120 MHz. The record check compared the figures with the rows that runs
with ``--record`` wrote on gate_02 itself (run record
layout_02_release_3.1), and found all 18 equal within 2%. The faults
include the two of the clock and exit reports that name gate_02's cells,
the ``clk_div2`` root inverter and 0.26 pF on the ``clk_core`` root net.

2. Figures
==========

The main figures of release 3.1 are given below for each grade, from the
release runs' reports.

.. table:: Sign-off figures of release 3.1

   ============================== ===================== ===================== ==========
   Figure                         108 MHz               120 MHz               Limit
   ============================== ===================== ===================== ==========
   setup slack, func, ss          +1.096 ns             +0.289 ns             >= 0
   hold slack, ff                 +0.095 ns             +0.095 ns             >= 0
   setup slack, shift, ss         +15.56 ns             +15.56 ns             >= 0
   clock skew (sign-off's own)    0.322 ns              same tree
   port skew                      0.104 ns              same tree
   IR drop, VDD and VSS           0.35%, 0.33%          0.39%, 0.37%          3%
   power on the workload          127.46 mW             141.73 mW             170, 189
   utilization                    56.8%                 same layout
   router and deck DRC            0                     0                     0
   lines and branches covered     99.86%, 97.78%        same                  90%, 90%
   mutants caught                 26 of 30, 17 of 20    same                  26, 14
   synthesized cells              94,611                same netlist
   ============================== ===================== ===================== ==========

3. Project checks
=================

The project's checks ran after the two release runs in the same clone, on
the same layout, its chain report and the release runs' parasitics and
activity, and all passed:

::

   reset_phases                 BENCH PASS, exit 0, 0 design assertion messages
   13 passed, 0 failed          (floorplan and scan targets, utilization 56.3% of the core)
   PINS PASS                    (pin order and abstract pins equal release 3.0's)
   SPARE REPORT PASS: build/flow/6_final.def
   SCAN SHIFT PASS: 16 chains, 11403 flops, 3629 cycles
   CLOCK REPORT PASS: func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   EXIT REPORT PASS:  func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   workload: BENCH PASS, exit 0, 6 s (power shares: 102 rows over 174220 clk_core cycles after reset)
   POWER BREAKDOWN PASS: 127.460 mW against sign-off's 127.460 mW (-0.00 %, within 1 %), standard cells 29.798 mW against 43.5 mW
   POWER BREAKDOWN PASS: 141.732 mW against sign-off's 141.732 mW (-0.00 %, within 1 %), standard cells 33.109 mW against 48.3 mW

The reports are kept in ``runs/reports/``. ``clk_core`` lies at 3.316 to
3.632 ns at ss in func mode (3.814 ns derated, 3.825 ns in shift), with
skew of 0.316 ns in func mode and 0.349 ns within ``scan_clk`` in shift
mode, and the forwarded pins at 3.854 ns derated at most. Crossing flop
pairs lie within 0.112 ns at ss. The worst clock pin slew is 0.367 ns at
ss and 0.170 ns at ff. The hold from ``clk_core`` to ``clk_div2`` at ff
is 0.244 ns, and back 0.271 ns. The spare clusters reach every register
within 142.8 um, and 2,105 of 2,105 unused spare outputs keep a free
access point.

The floorplan check reads the placed layout, where utilization is 56.3%,
and sign-off reads the routed one, at 56.8%.
