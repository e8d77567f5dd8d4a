..
   ==========================================================================
   eco_01.rst : ECO stage tried on the routed layout route_06
   ==========================================================================

============================================
Runs eco_01 to eco_03: ECO stage on route_06
============================================

1. Runs
=======

``make eco`` runs ``flow/eco.tcl`` in the router on the final database. It
reads the sign-off run's parasitics when they are newer than the database
and extracts its own otherwise, repairs setup and hold at ss_100C_1v60 and
ff_n40C_1v95 in the functional mode, and reroutes only what changed. Every
added, resized, moved or removed cell and every rerouted net is written to
``eco.log``.

The stage was tried on a copy of the database of run route_06, with the
constraints and SRAM views of that layout (the commit before the divided
clocks became gated). The copy keeps the time at which route_06 was written,
so that the parasitics of its full sign-off run count as newer. The three
runs are listed below.

.. table:: Runs

   ======== ================== ============================= ================ ======
   Run      Margins (ns)       Parasitics                    Result           Time
   ======== ================== ============================= ================ ======
   eco_01   setup 0, hold 0    sign-off run of route_06      no change        6 s
   eco_02   setup 0, hold 0.1  sign-off run of route_06      269 cells added  29 s
   eco_03   setup 0, hold 0    the router's own extraction   no change        16 s
   ======== ================== ============================= ================ ======

2. No change
============

Run eco_01 found every corner within its margins and left the design as it
was:

::

   slack before ss_100C_1v60   setup   0.364 ns  tns     0.000 ns  hold   0.271 ns  tns     0.000 ns
   slack before ff_n40C_1v95   setup   3.060 ns  tns     0.000 ns  hold   0.072 ns  tns     0.000 ns
   no change: every corner meets its margins (setup 0 ns, hold 0 ns)
   output .../eco_01/6_eco.odb and .../eco_01/6_eco.def equal the input

The output database is a byte copy of the input, and the DEF has the same
SHA-256 as the DEF that the full sign-off run of route_06 read
(``df9356fc...``).

3. Forced change
================

Run eco_02 asked for 0.1 ns of hold slack, so that the change path runs on a
real layout. The log lists each change:

::

   added   hold17989 sky130_fd_sc_hd__buf_1
   ...
   resized scan_in_buffer_0 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_2
   moved   gen_bank\[3\].u_sram.u_macro_56 sky130_fd_sc_hd__conb_1
   moved   ANTENNA_3 sky130_fd_sc_hd__diode_2
   ...
   269 added, 12 resized, 8 moved, 0 removed, 532 nets rerouted
   antenna check 1: 0 violations
   router violations: 0

Detailed routing of the 532 nets went from 85 violations in its first pass
to none, and the antenna check found none after it. The comparison below
uses the exit-criteria report of the router on both DEFs, each with the
router's own extraction of that DEF, in the functional mode.

.. table:: Slack before and after run eco_02 (ns)

   ============================================= ========= =========
   Path group                                    Before    After
   ============================================= ========= =========
   setup at ss, clk_core to clk_core             0.136     0.136
   setup at ss, clk_core to clk_div2             3.816     3.497
   setup at ff, clk_core to clk_div2             5.426     5.084
   hold at ss, clk_core to clk_core              0.491     0.654
   hold at ss, clk_core to clk_div2              0.223     1.062
   hold at ff, clk_core to clk_core              0.096     0.162
   hold at ff, clk_core to clk_div2              0.040     0.324
   ============================================= ========= =========

No other clock pair moved by more than 0.19 ns in either mode. All eight
exit reports (two modes, two corners, before and after) passed.

4. Faults found and mended
==========================

The first trial read the constraints before the parasitics. The port
budgets of the scan pins follow the mean clock arrival, which was then taken
without wires, and the stage saw a hold miss of -0.009 ns at ff from
``scan_in[0]`` to ``u_ldpc_port.skid[3]``. Sign-off and the exit report give
0.063 ns on that path. The stage inserted 5 buffers for it. The constraints
are now read after the parasitics.

With a hold margin of 0, the router's repair still padded 9 ends that met
hold narrowly (4 buffers added, 5 cells resized). Each repair now runs only
when a corner misses its margin, which makes run eco_01 a true no-change
run.

Eight cells moved during every repair that changed something, namely four
``conb_1`` ties at SRAM pins and four antenna diodes. The stage finds them
by comparing positions and reroutes their nets.

5. Not checked
==============

* The after figures come from the router's extraction. On the unchanged
  route_06 it reads setup at ss as 0.136 ns, against 0.364 ns from the
  sign-off run's parasitics, so the two are never mixed in the table above.
  No sign-off run was made on the output of eco_02, which was a trial and
  is not kept.
* The stage repairs the functional mode only. Shift mode is left to
  sign-off.
* Both corners are timed in one session. There the hold slack at ff on the
  path above reads 0.072 ns, against 0.063 ns with one corner loaded, so
  the stage can miss a hold fault of about 0.01 ns that sign-off sees.
* Section 6 gives the stage's runs on the released layout route_09.

6. Runs on route_09
===================

``make eco`` ran twice on the released layout route_09. With the sign-off
run's parasitics, after the release run of the sign-off command, it found
nothing to change:

::

   parasitics ss_100C_1v60: build/signoff_full/parasitics/ss_100C_1v60.spef
   parasitics ff_n40C_1v95: build/signoff_full/parasitics/ff_n40C_1v95.spef
   slack before ss_100C_1v60   setup   0.093 ns  tns     0.000 ns  hold   0.446 ns  tns     0.000 ns
   slack before ff_n40C_1v95   setup   3.101 ns  tns     0.000 ns  hold   0.118 ns  tns     0.000 ns
   no change: every corner meets its margins (setup 0 ns, hold 0 ns)
   output build/flow/eco/6_eco.odb and build/flow/eco/6_eco.def equal the input

Before any sign-off parasitics existed, the stage extracted the wires
itself and read setup at ss as -0.064 ns on the same layout, 0.157 ns below
the sign-off parasitics' 0.093 ns. It resized one inverter and rerouted 12
nets, 0.051 ns after the repair by its own extraction. That output was a
trial and is not kept. The released layout is the flow's own, on which
the stage, as it must be run, changes nothing.

