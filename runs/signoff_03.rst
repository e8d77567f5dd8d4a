..
   ==========================================================================
   signoff_03.rst : release runs of both grades on route_11
   ==========================================================================

=============================================
Release runs of route_11 at 108 and 120 MHz
=============================================

1. Run
======

``make signoff`` was run once from a fresh clone of commit c835f52 with
an empty build folder and the locked folder beside the clone, as the
project checkout has it. It rebuilt the layout from the RTL (synthesis,
floorplan to routing with the clock trim, the merged GDS), wrote the
supply feed points and the hand-off views, ran ``signoff run --release``
for ``signoff/weathervane_dmx.toml`` (108 MHz) and then for
``signoff/weathervane_dmx_120.toml`` (120 MHz), and then the project's
own checks at both grades. The clone built the same layout as the working
build that recorded ``runs/signoff.csv``: the final DEF has the same
sha256 (ea1b021eeb73) in both.

.. table:: Release runs

   ====================== ============= ===================================== ==========
   Configuration          Verdict       Checks                                Time (min)
   ====================== ============= ===================================== ==========
   weathervane_dmx        SIGNOFF PASS  32 passed; frozen, levels N/A         34
   weathervane_dmx_120    SIGNOFF PASS  32 passed; frozen, levels N/A         36
   ====================== ============= ===================================== ==========

Each run's time is that of its longest check (drc) and the faults after
it. The figures of ``runs/signoff.csv`` were written by a recording run of
each configuration on the working build of the same layout (bench, size,
placement, slack, power, routing, exceptions, sdc and constrained), since
a release run compares with the record and cannot write it. Both release
runs found every figure within 2% of the record.

2. Verdicts
===========

The 108 MHz release run ended as below, the 120 MHz one in section 3.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 464 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  ir           2 of 2 items passed, 595 s
   PASS  lvs          10 of 10 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1870 s
   PASS  faults       6 of 6 items passed, 185 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS weathervane_dmx: 32 passed; not applicable: frozen, levels

The lock check compared the project with the locked folder beside the
clone, which release 1.0's runs could not do. The rtl check notes that 24
of 34,931 compare points (the Chien search's even sums) rest on 20,000
random cycles rather than a proof, and the equiv check proves the netlists
with ``scan_en`` at 0 and the scan outputs left out.

3. The 120 MHz grade
====================

The 120 MHz release run judged the same netlist, layout, views and
faults under the 120 MHz limits, with the bench at 8.333 ns:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        42 of 42 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 421 s
   PASS  gatesim      24 of 24 items passed, 545 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  lvs          10 of 10 items passed, 1220 s
   PASS  drc          3 of 3 items passed, 1995 s
   PASS  faults       6 of 6 items passed, 184 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS weathervane_dmx_120: 32 passed; not applicable: frozen, levels

Its IR check counts the SRAMs at 8.9 mW, and the drop rose from 0.48% to
0.53% on VDD, both worst at the SRAM of FIFO F0:

::

   drop/VDD  0.53089 % (at most 3), 9.56 mV at gen_fifo[0].u_fifo.u_sram.u_macro (1503.05, 227.31)
   drop/VSS  0.50989 % (at most 3), 9.18 mV at gen_bank[1].u_sram.u_macro (1503.05, 2166.29)

4. Figures
==========

The main figures of route_11 are given below for each grade.

.. table:: Sign-off figures of route_11

   ============================== ===================== ===================== ==========
   Figure                         108 MHz               120 MHz               Limit
   ============================== ===================== ===================== ==========
   setup slack, func, ss          +1.244 ns             +0.446 ns          >= 0
   hold slack, ss and ff          +0.417, +0.099 ns     +0.417, +0.099 ns           >= 0
   setup slack, shift, ss         +15.71 ns             +15.71 ns          >= 0
   clock skew (sign-off's own)    0.427 ns              same tree
   port skew                      0.281 ns              same tree
   IR drop, VDD and VSS           0.48%, 0.46%          0.53%, 0.51%             3%
   power on the workload          179.8 mW              199.9 mW
   utilization                    56.5%                 same layout
   router and deck DRC            0                     0            0
   lines and branches covered     99.86%, 98.21%        99.86%, 98.21%            90%, 90%
   mutants caught                 26 of 30, 16 of 20    26 of 30, 16 of 20            26 of 30, 14 of 20
   ============================== ===================== ===================== ==========

The worst setup path at ss in the 120 MHz grade is the syndrome
accumulation (``u_syndrome.consume_half`` to ``syndromes[98]``), and the
worst of each class is given in run record speed_01. At 108 MHz the worst
is a FIFO's SRAM read, whose figure is an estimate on the typical-only
view. The worst hold path at ff is the same in both grades, +0.099 ns.
The eight mutant survivors are those of release 1.0, none in the new key
equation, and each is answered in run record verification_02.

5. Project checks
=================

The project's own checks ran after the two release runs on the same
layout and parasitics, and all passed:

::

   SCAN SHIFT PASS: 16 chains, 11400 flops, 3629 cycles
   CLOCK REPORT PASS: func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 MHz constraints)
   EXIT REPORT PASS:  func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 MHz constraints)
   CLOCK REPORT PASS: func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (120 MHz constraints)
   EXIT REPORT PASS:  func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (120 MHz constraints)
   reset_phases                 BENCH PASS, exit 0, 0 design assertion messages

The reports are kept in ``runs/reports/``. The whole ``make signoff`` took
79 minutes on 15 cores, from an empty build folder, while a CI run of the
same commit ran beside it.

6. ECO stage
============

``make eco`` ran on the released database in the same clone, at 120 MHz
(``constraints/func_120.sdc``), with the release run's parasitics, and
changed nothing:

::

   slack before ss_100C_1v60   setup   0.446 ns  tns     0.000 ns  hold   0.417 ns  tns     0.000 ns
   slack before ff_n40C_1v95   setup   2.721 ns  tns     0.000 ns  hold   0.099 ns  tns     0.000 ns
   no change: every corner meets its margins (setup 0 ns, hold 0 ns)
   output .../build/flow/eco/6_eco.odb and .../build/flow/eco/6_eco.def equal the input

Run again with no sign-off parasitics (``ECO_SPEF_DIR=build/none``), the
stage extracted both corners itself, in OpenROAD as run record
extraction_01 gives, and read the same figures to the picosecond:

::

   parasitics ss_100C_1v60: extracted, since .../build/none/ss_100C_1v60.spef is missing or older than the input
   slack before ss_100C_1v60   setup   0.446 ns  tns     0.000 ns  hold   0.417 ns  tns     0.000 ns
   slack before ff_n40C_1v95   setup   2.721 ns  tns     0.000 ns  hold   0.099 ns  tns     0.000 ns
   no change: every corner meets its margins (setup 0 ns, hold 0 ns)

Release 1.0's gap of 0.157 ns between the stage's own extraction and
sign-off's is therefore closed at its cause on the released layout.

7. Not checked
==============

* Paths through the SRAMs, their power and therefore the IR drop rest on
  the SRAMs' typical-only view.
* DRC leaves out density, and the SRAMs are black boxes in DRC and LVS.
