..
   ==========================================================================
   verification_01.rst : testbench, coverage and mutant results
   ==========================================================================

==========================================
Run function_01: testbench, coverage, mutants
==========================================

1. Run
======

The sign-off command's function checks (lock, design, bench, coverage and
mutants) ran on the RTL of commit 9723369 with the cases of commit
c9cf172. The ten testbench runs took 9.0 s of simulation together in
Verilator, against an aim of 40 s.

.. table:: Function checks

   ============ ======== ===================================== ==========
   Check        Verdict  Figure                                Bar
   ============ ======== ===================================== ==========
   lock         pass     2 of 2 items
   design       pass     14 of 14 items
   bench        pass     10 of 10 runs
   coverage     pass     99.58% of lines, 97.58% of branches   90%, 90%
   mutants      pass     26 of 30 over all modules             26 of 30
   mutants      pass     16 of 20 in control logic             14 of 20
   ============ ======== ===================================== ==========

The workload run reported ``bench_ready_low_cycles`` 18,432 against
20,000 and ``bench_row_cycles`` 244 against 256.

2. Survivors
============

Each survivor was simulated against the cases before it was left. None of
them can be caught at the ports of a one-lane build, for the reasons below.

.. table:: Surviving mutants

   ====== ============================================ ===================================================
   Number Change                                       Why no port test sees it
   ====== ============================================ ===================================================
   3      write-back read issued without a credit      with one lane a bank's queue never holds more than two
   6      row interval saturates at 0xFFBF             needs 65,000 cycles between row completions
   19     clock gate test enable inverted              the gate stays open, which changes no output
   29     frame length written on every header cycle   the stray writes land on an entry that is never read
   92     sub-frame index never reset                  it is set to 0 before its first use
   102    write-back finishes before its last entry    write-back ends well inside its 232-cycle slot
   103    bank queue valid bits never reset            the arbiter drains the queues during reset
   106    bank 7 write credit inverted                 the writer never has three requests at one bank
   ====== ============================================ ===================================================

The over-all draw stands exactly at its bar, so an RTL change that draws
another mutant that no port shows fails the check again. Survivors 3 and
106 would be reached by two lanes, which the bench cannot select because
it never overrides a parameter. The pending list holds that
case.

3. Other checks
===============

The reference model's 59 tests pass in 2.4 s. The unit testbenches under
``tests/unit/`` pass (core units over seeds 1 to 10, RS units on 872 rows
against their own golden, output units on 5 to 25 seeds, and the gated
clock ordering check). The four-state run of ``reset_phases`` in the
simulator passes with no design assertion message.

4. Run function_02: the protocol run
====================================

The ``protocol`` run was added from the protocol models' counterexamples,
and the function checks ran again on commit f242bdd. Every check passed.
The eleven runs took 8.8 s of simulation together.

.. table:: Function checks before and after the protocol run

   ======================== =============== ===============
   Figure                   function_01     function_02
   ======================== =============== ===============
   lines covered            99.58%          99.72%
   branches covered         97.58%          97.74%
   mutants, all modules     26 of 30        26 of 30
   mutants, control logic   16 of 20        16 of 20
   ======================== =============== ===============

The survivors are the same eight. Copies of the RTL without the fence's
clamp below the last column, or taking configuration bytes during Decode,
fail the protocol run and pass the other ten. No copy was found that the
protocol run's late corrections catch and the older runs miss, and a copy
whose fence ignores the parser's outstanding reads passes every run, which
the pending list records.
