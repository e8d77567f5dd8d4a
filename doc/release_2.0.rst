..
   ==========================================================================
   release_2.0.rst : release notes of Weathervane-DMX 2.0
   ==========================================================================

=================================
Weathervane-DMX 2.0 release notes
=================================

1. Release
==========

Release 2.0 of Weathervane-DMX adds a 120 MHz speed grade to the 108 MHz
block of release 1.0. It is one RTL, one netlist and one layout, the routed
layout ``route_11`` of commit c835f52, closed at 120 MHz and signed off
twice: under the 108 MHz limits of the specification with
``signoff/weathervane_dmx.toml`` and under the 120 MHz limits with
``signoff/weathervane_dmx_120.toml``. ``make signoff`` rebuilt the layout
once from a clean clone with an empty build folder and the locked folder
beside it, and ran the release check of both configurations and the
project's own checks at both grades. Both
release runs ended in SIGNOFF PASS (32 checks passed; frozen and levels
not applicable), with the lock compared, and the project's own checks
passed at both grades on the same layout. The pending list
``tb/pending`` is empty, so both grades are signed off. Later commits
change only documents and records, so the layout rebuilds unchanged from
the release's last commit.

Release 1.0 (layout ``route_09``) is rebuilt from its commit 73a05f2 by
the same ``make signoff``. Its notes stay in the Weathervane-DMX 1.0
release notes.

2. Changes from release 1.0
===========================

The changes are listed below.

* The key equation of the RS lane is a reformulated inversionless
  Berlekamp-Massey array of 129 elements with two multipliers each. The
  discrepancy is a register of the array, one iteration takes one cycle,
  and no GF(256) sum-of-products tree remains in the stage. The evaluator
  is the array's high part of the locator-syndrome product, and the Chien
  and Forney stage corrects its factor of x^(n-k) for each k. The stage
  takes n - k + 3 cycles on every row (specification, section 5.7).
* The flow closes the layout at 120 MHz (``constraints/func_120.sdc``),
  and both grades judge that layout. The port budgets stay at 8.5 ns and
  15 ns in both grades, because they are the neighbouring blocks' own
  timing at the pins.
* The ECO stage and the hand-off views extract parasitics in OpenROAD with
  the kit's cut resistances, because the router's extractor read setup up
  to 0.145 ns low (run record extraction_01).
* The core unit testbenches run on ten seeds, and three faults of the
  tests that failed on some seeds are mended (run record verification_03).
* Open items are kept in ``tb/pending``.

The lane grew from 50,692 to 70,138 cells, so the block is 92,908 cells
against 73,564 for release 1.0's RTL synthesized at 120 MHz. The outline
of release 1.0 is kept, and utilization rose from 54.8% to 56.5%.

3. Figures
==========

The figures of the release are given below for each grade, each with the
run that made it. The release runs are recorded in run record signoff_03,
the figures in ``runs/signoff.csv``, and the clock and exit-criteria
reports of both grades in ``runs/reports/``.

.. table:: Release figures

   ================================ ====================== ====================== ==============================
   Figure                           108 MHz grade          120 MHz grade          Run
   ================================ ====================== ====================== ==============================
   setup slack at ss, OCV           +1.244 ns (estimate)   +0.446 ns              release runs, route_11
   hold slack at ss and ff          +0.417, +0.099 ns      same                   release runs, route_11
   crossing paths, setup and hold   all met                all met                exit reports, route_11
   ``clk_core`` insertion at ss     4.28 ns, 4.50 derated  same                   clock report, route_11
   forwarded clock pins at ss       4.15 and 4.35 ns       same                   clock report, route_11
   forwarded clock high time at ss  4.99 and 4.89 ns       4.53 and 4.43 ns       clock report, route_11
   skew within a domain             0.40 ns func,          same                   clock report, route_11
                                    0.49 ns shift
   crossing skew                    0.32 ns at most        same                   clock report, route_11
   static IR drop, VDD and VSS      0.48%, 0.46%           0.53%, 0.51%           release runs, route_11
   power on the workload            179.8 mW               199.9 mW               release runs, route_11
   ``ldpc_ready`` low per frame     18,302 cycles (20,000) same                   testbench, workload run
   row interval                     244 cycles (256)       same                   testbench, workload run
   decode time, 72-row frame        18,239 cycles          same                   testbench, workload run
   cells after synthesis            92,896                 same                   release runs (size)
   ================================ ====================== ====================== ==============================

The clock figures are the same in both grades because the tree is one
tree. Insertion is judged without derate, as in release 1.0. With the
constraints' 5% late derate the latest ``clk_core`` register lies at
4.495 ns in func mode and at 4.512 ns in shift mode at ss, where the
same tree carries ``scan_clk``, so the derated figure of shift mode is
12 ps over the 4.5 ns limit.

4. What was checked
===================

The release run of each configuration judged every check that the
sign-off command makes, the faults of the project's own checks included.
The project's own checks ran on the same layout: the scan shift
simulation through all 16 chains, the clock report and the exit-criteria
report at ss and ff in both modes under the 108 MHz and under the
120 MHz functional constraints, and the four-state reset run. The ECO
stage ran on the released layout at 120 MHz with the sign-off run's
parasitics and found nothing to change (run record signoff_03, section 6).

The hand-off views are built by ``make views`` from the released layout.
The small views, with the functional constraints of both grades, are in
``views/`` and both release runs compared them with the ones just built.
The large ones are listed with the checksums of the release build below.
The GDS holds the time it was written, so its checksum belongs to that
build alone.

.. table:: Large views

   =========================================== ===================
   File                                        sha256 (first 16)
   =========================================== ===================
   ``weathervane_dmx.gds``                     fe8a422644d86079
   ``weathervane_dmx.v``                       51eb114f35086c7a
   ``weathervane_dmx_physical.v``              3118f24b2f416af2
   ``weathervane_dmx_ss_100C_1v60.spef``       23551e0678659833
   ``weathervane_dmx_tt_025C_1v80.spef``       a4279284f2587f29
   ``weathervane_dmx_ff_n40C_1v95.spef``       451396d33bc4a651
   =========================================== ===================

5. What rests on an estimate
============================

* The SRAMs have a typical-only timing view. Paths through them, their
  power and therefore the IR drop are estimates, and the constraints give
  the SRAM cells a 10% derate in place of 5%. At 120 MHz the SRAM read
  budget to the slice register is about 2.9 ns, and about 2.6 ns if the
  falling edge lags at the SRAM pins.
* The SRAM power model is 8 mW at 108 MHz and 8.9 mW at 120 MHz, scaled
  with the clock.
* The IR drop assumes that the chip feeds each met5 strap at both of its
  ends and nowhere else.
* Power comes from a run without cell delays, so glitch power is left out.

6. Known gaps
=============

* The fence's term for the parser's outstanding reads is reached by no
  testbench run.
* Eight mutants survive, at the bars of 26 of 30 and 16 of 20, none in the
  new key equation, each answered in run record verification_02.
* With the late derate, the ``clk_core`` tree in shift mode reaches
  4.512 ns at ss (section 3).
* At power-on the forwarded clocks can pulse during the first two
  ``clk_core`` edges, which the integration notes cover with a reset rule
  for the neighbouring blocks.
* The flow's own clock trim and final report extract in the router, which
  reads setup low, so a post-route miss of up to 0.15 ns on its report is
  judged by sign-off before it is repaired.
