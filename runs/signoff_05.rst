..
   ==========================================================================
   signoff_05.rst : release runs of release 2.2 on the metal layout
   ==========================================================================

====================================================================
Release runs of the metal layout at 108 and 120 MHz (release 2.2)
====================================================================

1. Runs
=======

``make signoff`` was run from a fresh clone of commit f1724a9 with an
empty build folder and the locked folder beside the clone, on 9 of the 15
cores while a CI dry run used the others for its first 25 minutes. It
rebuilt ``route_11`` from release 2.0's unchanged sources, whose final DEF
had the released sha256 ea1b021eeb73, ran release 2.1's ECO stage on it
(final DEF sha256 f8e437b82d3f, which the metal stage checked), ran the
metal stage (final DEF sha256 93d29eba42bc, the same as the working build's),
wrote the feed points and the views of the metal layout, ran
``signoff run --release`` for ``signoff/weathervane_dmx_metal.toml`` and
then ``signoff/weathervane_dmx_metal_120.toml``, then the project's own
checks on the metal layout and then the older releases' checks. The
clone's tree stayed clean: the feed points that the build writes equal the
committed ones.

.. table:: Release runs

   ============================ ============= ===================================== ==========
   Configuration                Verdict       Checks                                Time (min)
   ============================ ============= ===================================== ==========
   weathervane_dmx_metal        SIGNOFF PASS  33 passed; levels N/A                 54
   weathervane_dmx_metal_120    SIGNOFF PASS  33 passed; levels N/A                 56
   ============================ ============= ===================================== ==========

The 108 MHz run's verdicts are below, in the order printed.

::

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  slack        42 of 42 items passed, 367 s
   PASS  frozen       9 of 9 items passed, 552 s
   PASS  routing      6 of 6 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  rtl          7 of 7 items passed, 1089 s
   PASS  lvs          10 of 10 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 2442 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       10 of 10 items passed, 801 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS weathervane_dmx_metal: 33 passed; not applicable: levels

The other checks (design, size, bench, structure, crossings, antenna,
coverage, placement, parasitics, electrical, corners, grid, exceptions,
constrained, clocks, sdc, macros, power, gatesim, ir) passed too. The
frozen check compared the metal layout with release 2.1's ECO DEF and
found 0 changes in base_layers, pins, pin order, outline, clock tree, via3,
met4, via4 and met5, with no exception listed; it counted 0 cells added,
removed, resized or moved and 18 nets rerouted. The fault check planted
ten faults, the four new ones among them, and each turned its check to a
failure::

   rerouted_net_above_met3  the command exited with 2 and printed 'METAL LAYERS FAIL'
   k_code_invalid_zero      the command exited with 2 and printed 'BENCH FAIL'
   k_code_unlatched         the command exited with 2 and printed 'BENCH FAIL'
   gds_cell_moved           the command exited with 2 and printed 'MASK LIST FAIL: front-end layers differ'

The 120 MHz run ended in ``SIGNOFF PASS weathervane_dmx_metal_120: 33
passed; not applicable: levels``, with the same frozen and fault results.

2. Runs that failed first
=========================

Three clean clones were stopped before their release runs ended, and set
the last changes:

* Commit 0cb19e2 gave the release runs ``--record`` through
  ``SIGNOFF_FLAGS``, which the command refuses with ``--release``: CI and
  releases compare figures with the record, which a run of its own
  writes. The record was then written by runs with ``--record`` of the
  checks that give the main figures, on the working build's metal layout,
  and committed (ea99ffe).
* Commit ea99ffe held the two k code faults without the description that
  the fault check asks for at the head of a patch, and appended to the
  change log through a shell redirection; both were mended (93f3041).
* Commit 93f3041 was stopped to take an unused helper out of the mapping
  script, after a rerun of the stage gave the same edits and DEF.

A run of the 108 MHz configuration without ``--release`` on the working
build had passed every check but ``record``, which then had no row, with
the same figures.

3. Figures
==========

The main figures of the metal layout are given below for each grade, from
the release runs' reports.

.. table:: Sign-off figures of the metal layout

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
   cells added, removed           0, 0                  same                  0, 0
   cells moved, resized           0, 0                  same                  0, 0
   nets rerouted                  18                    same                  20
   ============================== ===================== ===================== ==========

Against release 2.1 (run record signoff_04), setup, hold, IR drop, power,
utilization and coverage are the same to the last digit given, and the
block's worst paths are release 2.1's. The paths through the changed nets
keep +0.674 ns of setup at ss at 120 MHz in the stage's own timing (run
record eco_03). The synthesized netlist of the patched RTL has 92,489
cells, against 93,206 for release 2.1's, since synthesis maps the parser
anew; the layout's own cells are those of release 2.1.

4. Project checks
=================

The project's checks ran after the two release runs on the same metal
layout, its chain report and each grade's parasitics, and all passed but
the spare report, whose one miss is listed:

::

   SCAN SHIFT PASS: 16 chains, 11403 flops, 3634 cycles
   CLOCK REPORT PASS: func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   EXIT REPORT PASS:  func and shift mode at ss_100C_1v60 and ff_n40C_1v95 (108 and 120 MHz constraints)
   reset_phases                 BENCH PASS, exit 0, 0 design assertion messages
   13 passed, 0 failed          (floorplan and scan targets)
   PINS PASS                    (pin order and abstract pins equal release 2.1's)
   Used      9 spare cells, 2150 left
   MISS spare_reach gen_bank\[5\].u_slice.rs_mask\[0\]$_DFFE_PN0P_ lies 189.7 um from the nearest cluster, over 150 um
   SPARE REPORT FAIL, open in tb/pending
   MASK LIST PASS: mcon, met1, met2, met3, via, via2

The reports are kept in ``runs/reports/metal_*``. The clock reports equal
release 2.1's (``runs/reports/eco_*``) line for line in every mode, corner
and grade but one figure: the high time of ``tp_clk`` in shift mode reads
20.247 ns for 20.248 at ss and 20.071 ns for 20.070 at ff. ``clk_core``
lies at 3.888 to 4.314 ns at ss (4.530 ns derated), with skew of 0.427 ns
in func mode and 0.493 ns in shift mode.

The older releases' checks followed and passed: the function checks of
release 2.0's and 2.1's configurations (lock, design, bench, coverage and
mutants at 108 MHz, design and bench at 120 MHz), the four-state run, the
routing and slack checks of both grades on ``route_11`` and, with frozen,
on release 2.1's ECO layout, the floorplan and scan checks of both
layouts, equivalence of ``route_11`` and of the ECO layout with their RTL,
release 2.1's model tests, case check and spare report (the same listed
miss), and the two- and three-lane runs. They took 40 minutes, and the
whole ``make signoff`` 182 minutes.

5. Not checked
==============

* Paths through the SRAMs, their power and therefore the IR drop rest on
  the SRAMs' typical-only view.
* DRC leaves out density, and the SRAMs are black boxes in DRC and LVS.
* The derated ``clk_core`` insertion, which the project does not judge,
  is 4.530 ns in func mode and 4.547 ns in shift mode at ss.
* The metal layout's scan chains are release 2.1's report, since no flop
  changed; the scan shift simulation reads them with the metal DEF.
