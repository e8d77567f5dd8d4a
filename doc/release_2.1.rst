..
   ==========================================================================
   release_2.1.rst : release notes of Weathervane-DMX 2.1
   ==========================================================================

=================================
Weathervane-DMX 2.1 release notes
=================================

1. Release
==========

Release 2.1 of Weathervane-DMX adds the status unit's new setup bit to
release 2.0 as a functional ECO on its routed layout ``route_11``, and
places spare cells for a later change in the metal layers alone. The
placement, clock tree, pins, pin order and outline of ``route_11`` are
kept. The ECO layout is that of commit 9162cac, with a final DEF of
sha256 f8e437b82d3f, and it is signed off at both grades:
``signoff/weathervane_dmx_eco.toml`` under the 108 MHz limits and
``signoff/weathervane_dmx_eco_120.toml`` under the 120 MHz limits.

``make signoff`` ran once from a clean clone with an empty build folder and
the locked folder beside it. It rebuilt ``route_11`` from release 2.0's
unchanged RTL, constraints and scripts, with the released DEF checksum
ea1b021eeb73, ran the ECO stage on it, wrote the feed points, the frozen
table's exceptions and the hand-off views of the ECO layout, and ran the
release check of both ECO configurations and the project's own checks on
the ECO layout. Both release runs ended in SIGNOFF PASS (33 checks
passed, the frozen check among them; levels not applicable), with the lock
compared, and the project's own checks passed on the ECO layout at both
grades. The pending list holds one item, the reach of the spare cells at
two bank slices (section 6), which no check of the sign-off command
judges. Later commits change only documents and records.

Release 2.0 (layout ``route_11``, commit c835f52) stays the release of the
unchanged block: ``make signoff-2.0`` runs its release checks on the
rebuilt ``route_11``. Release 1.0 (layout ``route_09``) is rebuilt from
its commit 73a05f2.

2. Change
=========

Byte 3 bit 1 of every status unit, 0 in release 2.0, is now ``new setup``:
1 in the status unit of the first frame parsed under a descriptor that no
earlier status unit reported. Reset counts as a setup, every accepted
frame setup packet marks the pending descriptor new, also with unchanged
fields, and the mark travels with the descriptor that the writer latches
at a frame's first data byte. A frame abandoned by a frame start returns
its mark to the pending descriptor, and a frame start between two complete
frames returns nothing. The full rule is in the patched interface
datasheet, section 8.4. No port, cycle count or other field changes.

The change is held as patches in ``eco/``, which ``make eco-sources``
applies to a copy of the sources in ``build/eco/src``:

.. table:: Patches of release 2.1

   ================================ ===============================================
   Patch                            Content
   ================================ ===============================================
   ``eco/new_setup_rtl.patch``      registers ``next_new`` (configuration),
                                    ``frame_new`` (writer) and ``status_new``
                                    (parser), and status byte 3 bit 1
   ``eco/new_setup_model.patch``    the reference model's mark and ten model tests
   ``eco/new_setup_doc.patch``      the datasheet's status unit and the
                                    specification's descriptor path
   ``eco/new_setup_cases.patch``    the case generator and the regenerated case
                                    data, with frames appended to ``blocks`` and
                                    ``mid_reset``
   ================================ ===============================================

The locked bench and its models run the patched cases unchanged. In the
patched data release 2.0's frames differ from the locked ones only in
status byte 3 bit 1 (``make eco-case-check``), and the appended frames
cover the mark in each frame phase, its return on an abandon and none
between complete frames, a reset in mid-decode, an invalid header, no
selected service and the bank 7 write queue overflow (run record
verification_04).

3. ECO stage
============

The stage runs on the router's database of ``route_11`` in five
sub-stages (run record eco_02). It finds the registers whose next state
changed by comparing the synthesized netlists of release 2.0 and of the
patched RTL, copies their cones into the database, removes the gates left
dead, and places the 13 new cells near their loads with every start cell
locked. The three new flops are scan flops on the nearest leaf of their
own clock, in the chain of their nearest scan flop. Repair then sizes and
buffers new and changed cells alone, in both modes at ss and ff under the
120 MHz constraints, and only the 487 new and changed nets are routed. The
stage's log lists every cell added and removed and every net routed.

.. table:: ECO figures

   ========================== ======= ============================================
   Figure                     Value   Content
   ========================== ======= ============================================
   cells added                2,188   3 flops, 10 cone gates, 16 repair buffers,
                                      2,159 spare cells
   cells removed              2       dead gates of the parser's changed cone
   start cells moved, resized 0
   nets rerouted              489     new and changed nets, as sign-off counts
   router violations          0
   ========================== ======= ============================================

144 spare clusters of fifteen cells (the design's scan flop with
asynchronous reset, NAND2, NOR2, AND2, OR2, XOR2, inverters, a buffer, a
MUX2, AOI21, OAI21 and their tie cell) stand in every standard-cell
region, 2.12% of the instance count. Every input is tied, every output is
open, and each spare flop is already clocked from a ``clk_core`` leaf. The
clusters and the farthest register from each kind of spare are listed by
``make spare-report``.

4. Figures
==========

The figures of the ECO layout are given below for each grade, each with
the run that made it. The release runs are recorded in run record
signoff_04, the figures in ``runs/signoff.csv``, and the clock and
exit-criteria reports of both grades in ``runs/reports/``.

.. table:: Release figures

   ================================ ====================== ====================== ==============================
   Figure                           108 MHz grade          120 MHz grade          Run
   ================================ ====================== ====================== ==============================
   setup slack at ss, OCV           +1.245 ns (estimate)   +0.450 ns              ECO release runs
   hold slack at ss and ff          +0.426, +0.098 ns      same                   ECO release runs
   crossing paths, setup and hold   all met                all met                ECO exit reports
   ``clk_core`` insertion at ss     4.31 ns, 4.53 derated  same                   ECO clock report
   forwarded clock pins at ss       4.15 and 4.35 ns       same                   ECO clock report
   skew within a domain             0.43 ns func,          same                   ECO clock report
                                    0.49 ns shift
   crossing skew                    0.32 ns at most        same                   ECO clock report
   static IR drop, VDD and VSS      0.48%, 0.46%           0.53%, 0.51%           ECO release runs
   power on the workload            180.4 mW               200.5 mW               ECO release runs
   ``ldpc_ready`` low per frame     18,302 cycles (20,000) same                   testbench, workload run
   row interval                     244 cycles (256)       same                   testbench, workload run
   cells after synthesis            93,206                 same                   ECO release runs (size)
   lines and branches covered       99.86%, 98.24%         same                   ECO release runs
   mutants caught                   26 of 30, 17 of 20     same                   ECO release runs
   ================================ ====================== ====================== ==============================

The clock figures are the same in both grades because the tree is one
tree. Insertion is judged without derate, as in releases 1.0 and 2.0. The
spare flops added wire to some leaves, and with the constraints' 5% late
derate the latest ``clk_core`` register lies at 4.530 ns in func mode and
4.547 ns in shift mode at ss, 30 and 47 ps over the 4.5 ns limit, against
4.495 and 4.512 ns in release 2.0.

5. Views
========

The hand-off views are built by ``make eco-views`` from the ECO layout.
The small views are in ``views/eco/``, and both release runs compared them
with the ones just built. ``make eco-pins-check`` shows that the written
pin order and the abstract's 73 pins equal release 2.0's. The large views
are listed with the checksums of the release build below.

.. table:: Large views

   =========================================== ===================
   File                                        sha256 (first 16)
   =========================================== ===================
   ``weathervane_dmx.gds``                     2357a3ddce190804
   ``weathervane_dmx.v``                       199e450e229805cc
   ``weathervane_dmx_physical.v``              b84b8745a332030e
   ``weathervane_dmx_ss_100C_1v60.spef``       2f70c608141df0b9
   ``weathervane_dmx_tt_025C_1v80.spef``       bcdfccdccb8e62da
   ``weathervane_dmx_ff_n40C_1v95.spef``       d48bd1fb1a177ed9
   =========================================== ===================

The GDS holds the time that it was written, so its checksum belongs to
that build alone. The small views of ``views/eco/`` have the checksums
below, equal in the working build and the clean clone.

.. table:: Small views

   =========================================== ===================
   File                                        sha256 (first 16)
   =========================================== ===================
   ``weathervane_dmx.lef``                     5e0139650bf689f7
   ``weathervane_dmx_ss_100C_1v60.lib``        d058ea9785ea313d
   ``weathervane_dmx_tt_025C_1v80.lib``        376b8267b44d75ab
   ``weathervane_dmx_ff_n40C_1v95.lib``        7d23391855ae252b
   ``weathervane_dmx_func.sdc``                ee4d524de28190e2
   ``weathervane_dmx_func_120.sdc``            5ce6a793daac6e65
   ``weathervane_dmx_shift.sdc``               7d58808c28598fe0
   ``pin_order.rst``                           a5898fe43574049a
   =========================================== ===================

6. Open items and caveats
=========================

* The plan asks for every register within about 150 um of a spare
  cluster. The registers of bank slices 5 and 6 lie up to 189.7 um from
  one, since the routed rows beside the slices leave no pin-accessible
  site nearer, after three attempts (run record eco_02). The item is
  listed in ``tb/pending`` under ``spare_reach``.
* No testbench run shows that reset counts as a setup, since every locked
  stream opens with a setup after each reset and frames may only be
  appended (review finding N1). The model's test and the equivalence of
  the layout with the RTL hold it.
* Release 2.0's mutant draw keeps mutants 106 and 102 as survivors. In
  the ECO's draw the bank 7 credit mutant is caught by the appended
  frames, and the write-back mutant is shown out of reach of any stream
  (run record verification_04).
* SRAM timing and power rest on a typical-only view and are estimates,
  and the IR drop assumes feed points at both ends of every met5 strap.
* Release 2.0's caveats stand: the fence's term for the parser's
  outstanding reads is reached by no run, the derated ``clk_core``
  insertion in shift mode is 12 ps over 4.5 ns at ss, and the flow's own
  clock trim extracts with the platform's rules file (run record
  clock_03_extraction).
