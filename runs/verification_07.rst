..
   ==========================================================================
   verification_07.rst : function checks of the gated RTL of release 3.1
   ==========================================================================

=====================================================
Run gates_01: function of the gated RTL, release 3.1
=====================================================

1. Function checks
==================

Release 3.1 adds 25 clock gates to release 3.0's RTL (the specification's
section 10.3) and changes no function. The function checks of the 108 MHz
configuration ran on the gated RTL of commit 9e84185 (``signoff run
signoff/weathervane_dmx.toml --only lock,design,bench,coverage,mutants``,
under 5 minutes), and the bench's figures equal release 3.0's.

.. table:: Function checks, release 3.0 and the gated RTL

   ======================================== =============== ===============
   Figure                                   3.0 (int_05)    gates_01
   ======================================== =============== ===============
   testbench runs passed                    12 of 12        12 of 12
   ``bench_ready_low_cycles``               18,302          18,302
   ``bench_row_cycles``                     244             244
   lines covered                            99.86%          99.86%
   branches covered                         98.24%          97.78%
   mutants caught, all modules              26 of 30        26 of 30
   mutants caught, control logic            17 of 20        17 of 20
   ======================================== =============== ===============

Three branches fewer are covered. They are the hold branches of the
correction list (``rs_chien_forney.sv``, ``if (push)``) and of the key
equation array (``rs_key_equation.sv``, both ``else if (update)``), whose
registers now clock only on the edges where they load, so the testbench,
with ``scan_en`` at 0, never reaches the hold. The unit testbenches reach
them in their runs with every gate open.

2. Mutants in the new logic
===========================

The new logic moves the draw. Of the 50 drawn mutants, five lie on lines
that release 3.1 changed or in a new gate instance. They are listed
below.

.. table:: Drawn mutants in the new logic

   ====== ======= ================================================== ============
   Number Set     Mutant                                             Verdict
   ====== ======= ================================================== ============
   2      all     ``u_key_equation.theta[406]`` stuck at 1, on the   caught
                  array's gated clock                                (mid_reset)
   6      all     ``u_chien_forney.search_values[295]`` inverted,    caught
                  on the list's gated clock                          (worst_rows)
   18     all     a clock gate's test enable inverted at its SCE pin survived
                  (the mutant names the FIFO 0 SRAM gate and the
                  lane phase gate)
   24     all     ``u_writeback.entry_values[113]`` stuck at 1, on   caught
                  the entry gated clock                              (mid_reset)
   103    control a queue's ``head_valid[1]`` stuck at 1 on the      equivalent
                  rewritten ``load_head[i]`` line of bank 6
   ====== ======= ================================================== ============

Mutant 18 opens a gate in every cycle. The registers behind it keep their
load conditions, so no port changes in any run, and the command's proof
did not decide it. The mutant runs simulate a netlist without the design
assertions, so the checks beside the gates cannot catch it either. No
test can: a survivor that only widens a gate's enable changes power
alone. The other survivors lie in release 3.0's logic (mutants 4, 8 and 28
of all modules, 93, 104 and 105 of control logic). The testbench and its
cases are locked, and its twelve runs are all used, so no run can be
added for them, and the bars are met with none to spare in the first set.

3. Gate checks
==============

Each new gate carries a design assertion that its enable equals its
group's load condition on every ``clk_core`` edge (on the edges where
``lane_open`` is high, for the lane's four gates). The testbench itself
was run on scratch copies of the RTL with one enable forced, and failed
on the assertion in each case.

.. table:: Testbench on scratch copies with one enable forced

   =================================== =============================================
   Copy                                Result
   =================================== =============================================
   bank queue enable forced to 1       every run fails on "bank 0: queue clock open
                                       without its load"
   key equation array enable forced to 12 runs fail on "rs_key_equation: array clock
   ``lane_open``                       open without its load"
   bank clock enable forced to 1       every run fails on "bank 0: bank clock open
                                       without its access"
   =================================== =============================================

The unit testbenches now drive the lane's stages through the real phase
gates, the bank slice with the real SRAM wrapper and its gate, and the FIFO
with the real wrapper and the SRAM model. Each gated unit's runs are
repeated with ``scan_en`` held at 1, which opens every gate, and must print
exactly what they print without it. Each gate is forced open (caught by
its assertion) and held closed (caught by the testbench's data checks) in
a broken run that must fail on its message. ``make unit-test`` passed
with every broken run failing as listed below, in 1 min 43 s from empty
build folders.

.. table:: Broken unit test runs of the gates

   ============ ====================== ========================================================
   Testbench    Broken run             Caught by
   ============ ====================== ========================================================
   bank slice   ``queue_open``         ``bank 4: queue clock open without its load``
   bank slice   ``queue_closed``       the requester's access check
   bank slice   ``bank_open``          ``bank 4: bank clock open without its access``
   bank slice   ``bank_closed``        the return data check
   key equation ``array_open``         ``rs_key_equation: array clock open without its load``
   key equation ``array_closed``       the key equation against the model (131 fields)
   key equation ``list_open``          ``rs_chien_forney: list clock open without its load``
   key equation ``list_closed``        the correction buffer against the model (17 fields)
   lane         ``accumulator_open``   ``rs_syndrome: accumulator clock open without its load``
   lane         ``accumulator_closed`` the row against the golden data
   lane         ``entry_open``         ``rs_writeback: entry clock open without its load``
   lane         ``entry_closed``       the row against the golden data
   unit FIFO    ``sram_open``          ``unit_fifo: SRAM clock open without its access``
   unit FIFO    ``sram_closed``        the read data check
   ============ ====================== ========================================================

Weaknesses seen in these runs:

* ``lane_open`` in the four lane enables cannot be seen by any test. With
  each enable cut to its load term alone, every key equation and lane run
  passed (283 and 872 rows), since nothing loads outside the decode phase.
  A mutant that drops ``lane_open`` would survive. The lane checks are
  also skipped while ``lane_open`` is low, so a load outside the phase
  would be missed by the closed-gate branch of the check.
* The closed runs shut a whole gate. A single missing term of an enable is
  caught by the check's closed-for branch, but was not tried term by term
  against the data checks alone.
* Some enables start far from their gates: the bank queue enables take the
  requesters' pushes over up to about 3.5 mm, and the lane's accumulator
  and entry enables the read returns of all nine slices. Their timing is
  judged by sign-off's gating checks, which passed at both grades
  (+0.99 ns or more at ss at 120 MHz on the trial layout gate_01).

The ``closed`` run of the RS unit tests now covers the first weakness.
It offers loads to the four lane gates while ``lane_open`` is low. At the
lane's ports only the read returns reach a load term, the slot writes of
the accumulator and entry groups. The other terms (``syndrome_take``,
``update``, ``consume``, ``push``, ``search_take``, ``refill``) come from
registers on ``lane_clk``, which stops with the phase, so the run also
drives a row through each stage as a unit, with its own clock running and
``lane_open`` low. No gated clock had an edge and no register bit changed.
No design assertion fired, since the checks skip the edges where
``lane_open`` is low. The run failed on the gate concerned with
``lane_open`` held high at the lane or at one unit, and on a scratch copy
of the RTL with ``lane_open`` cut from all four enables, each time with
the design assertions silent. It also failed with no load offered. The
sign-off command's mutant runs use the testbench alone, so a mutant that
drops ``lane_open`` still survives there.

::

   lane accumulator: 54 load cycles offered outside the phase, gate closed
   lane entry: 51 load cycles offered outside the phase, gate closed
   unit array: 66 load cycles offered outside the phase, gate closed
   unit accumulator: 127 load cycles offered outside the phase, gate closed
   unit list: 6 load cycles offered outside the phase, gate closed
   unit entry: 12 load cycles offered outside the phase, gate closed
   gates: 8 held closed, 0 opened

Built by the Makefile's default compiler (``VERILATE`` unset), the lane
testbench's ``accumulator_open`` and ``entry_open`` runs held the forced
enable at 0, its value when the force ran, and stopped on "closed for its
load" instead of their own message, so ``make check`` in the RS folder
failed. Both are now forced again on every change of ``lane_open`` and
are caught by their own message with either compiler.

4. Equivalence
==============

The three jobs of ``make equivalence`` prove the synthesized netlist and
the layout's netlist of gate_02 equal to release 3.1's RTL (24, 24 and
1 s). The job ``make equiv-release`` compares release 3.1's netlist with
release 3.0's RTL, taken from commit c87e406, with each clock gate taken as
its registers' enable. It ends NOT-EQUIVALENT in 103 s on two groups of
points:

* the twelve SRAM clock pins, because the SRAM is compared at its pins and
  no register stands behind its gate, so there is no enable to take it as;
* the 864 queue head bits of the nine bank slices, which differ only in a
  state with a valid tail behind an empty head, which no state leads to,
  and which the search could not rule out.

Taking the SRAM gates out of a copy left the head bits undecided (exit 2,
291 s), with invariant hints too (286 s). The tool's own suggestion,
registers chosen after reset, would weaken the claim and was not kept.
Release 3.1's function against release 3.0's therefore rests on the
testbench with its unchanged figures, the unit testbenches and the
mutants, not on a proof (``tools/equiv/README.rst`` has the runs).
