..
   ==========================================================================
   verification_04.rst : function checks of the new setup mark
   ==========================================================================

==========================================================
Run function_eco_01: new setup mark, its cases and mutants
==========================================================

1. Runs
=======

Release 2.1 sets bit 1 of status byte 3 (new setup) as the interface
datasheet, section 8.4, now defines it. The model, the documents and the
case data carry the change as patches applied by ``make eco-sources``, and
every run below used the RTL patch of commit 61ac327. The patched model's
tests cover the mark, the locked cases were regenerated with the patched
model, and frames were appended to ``blocks`` and ``mid_reset`` where the
earlier frames never decide a mark. They are listed in the case README
(Test cases, section 4).

The commands below were run from the project root after ``make
eco-sources``. The 108 MHz run ran alone on the machine.

::

   signoff run signoff/weathervane_dmx_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_function
   signoff run signoff/weathervane_dmx_eco_120.toml --only lock,design,bench --out build/signoff/eco_function_120
   make eco-model-test eco-case-check eco-bench

The figures are given below with those of release 2.0's function check on
the same draw. The bars are 90% of lines and branches, 26 of 30 mutants
over all modules and 14 of 20 in control logic.

.. table:: Function checks

   ======================================== =============== ===============
   Figure                                   release 2.0     function_eco_01
   ======================================== =============== ===============
   testbench runs, 108 MHz                  12 of 12        12 of 12
   testbench runs, 120 MHz                  12 of 12        12 of 12
   lines covered                            99.859%         99.861%
                                            (1420 of 1422)  (1439 of 1441)
   branches covered                         98.211%         98.243%
                                            (604 of 615)    (615 of 626)
   mutants, all modules                     26 of 30        26 of 30
   mutants, control logic                   16 of 20        17 of 20
   twelve runs, Verilator CPU seconds       7.2             7.9
   ``blocks`` run (s)                       0.23            0.85
   ``mid_reset`` run (s)                    0.23            0.28
   model tests                              71              81
   ======================================== =============== ===============

The run times are those of ``make eco-bench`` and of the same targets of
``tb/bench.mk`` on release 2.0's RTL and cases, one run after another.
Both ECO configurations report ``bench_ready_low_cycles`` 18,302,
``bench_row_cycles`` 244 and ``bench_decode_cycles`` 18,239, as release 2.0
does. The report lines are below.

::

   PASS  coverage     3 of 3 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 223 s
   lines     99.861 % (at least 90), 1439 of 1441 covered
   branches  98.243 % (at least 90), 615 of 626 covered
   all       86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   SIGNOFF PARTIAL weathervane_dmx_eco_120 (not signed off): 3 passed

The two lines still uncovered are the key equation's iteration limit
(``rs_key_equation.sv`` lines 232 and 233), as in release 2.0.

2. Mark in the appended frames
==============================

A module bound into a build copy of the patched RTL printed every setup
commit, first data byte, frame start, ``decode_done`` and parser start with
the mark registers. The events below decide the mark in the appended
frames, in ``clk_core`` cycles of the ``blocks`` and ``mid_reset`` runs.

.. table:: Mark events seen in the runs

   ================ ======= =========================================================
   Case             Cycle   Event
   ================ ======= =========================================================
   ``blocks``       27,624  frame start 4 cycles after ``decode_done``, nothing begun,
                            no return; the next frame latches no mark
   ``blocks``       30,225  setup with unchanged fields during a fill
   ``blocks``       36,683  first of two setups during one fill
   ``blocks``       41,316  frame start in a begun 24-row frame with ``frame_new`` 1,
                            ``new_returned`` 1; the next frame latches the mark
   ``blocks``       66,805  setup after the next frame's first block with
                            ``parse_busy`` 1, so it marks the frame after that
   ``blocks``       99,508  frame start in a begun frame with ``frame_new`` 0, no return
   ``blocks``       104,939 setup 33 cycles after ``decode_done``, having waited at
                            the port through the decode
   ``mid_reset``    17,129  reset, 594 cycles after ``decode_start`` of the 4-row
                            frame, at input line 5,376 of 10,752
   ================ ======= =========================================================

Seven copies of the RTL, each with one fault in the mark, were built
without assertions and run on the twelve runs. The runs that failed are
below.

.. table:: Faults in the mark

   ================================================ =====================================
   Fault                                            Failing runs
   ================================================ =====================================
   ``new_returned`` stuck at 0                      ``blocks``
   ``new_returned`` on every frame start            ``blocks``, ``protocol``
   ``frame_new`` not cleared by ``frame_reset``     ``blocks``, ``protocol``
   ``new_taken`` stuck at 0                         8 of 12
   ``status_new`` loaded in every cycle             12 of 12
   setup commit does not set ``next_new``           6 of 12
   ``next_new`` reset to 0                          none
   ================================================ =====================================

Only the appended abandon in ``blocks`` fails the first fault, with the
line below. The last fault survives because every part of every case sends
a setup before its first frame, and the bench and the existing inputs are
locked, so no run shows the reset's own mark. The model's tests cover it
(``test_reset_counts_as_setup``), and it stays a test gap of the bench.

::

   ERROR at 669013.675 ns: data and status byte 2262 (unit 16, byte 3): expected start 0 type 3
   service 0 data 02, got start 0 type 3 service 0 data 00

The draw holds no mutant in the mark's registers, so these faults are the
only check of them by mutation.

3. Survivors
============

The draw keeps release 2.0's places and numbers. Mutant 109 (bank 7 write
credit inverted, 106 in the draw of run record verification_02) is now
caught by ``blocks``. Each of its two pairs of one-row frames pads a short
block at one write a cycle while the parser reads the frame before about
36 columns ahead, in bank 7 at the same time, after a visit to bank 7 in
which the parser skipped an unselected sub-frame. The writer then holds the
arbiter's turn at bank 7, the parser is granted first, and the writer's
queue is full when its next write arrives. The sizes of the pairs were
found by simulation of a copy of the RTL with the inverted credit. With
assertions on, the queue check stops the run
(``bank 7: queue 0 overflow``). Without them, as the mutant check runs, a
padding zero is lost and the stale byte reaches the output:

::

   ERROR at 1020189.027 ns: audio byte 4368 (unit 22, byte 85): expected start 0 type 1
   service 3 data 00, got start 0 type 1 service 3 data 01

The seven survivors and their answers are below.

.. table:: Surviving mutants

   ====== ============================================ ======================================================================
   Number Change                                       Answer
   ====== ============================================ ======================================================================
   3      write-back read issued without a credit      needs two lanes at a bank; the two- and three-lane runs catch it
                                                       (run record lanes_01)
   7      row interval saturates at 0xFFBF             the count restarts at every ``decode_start``, and rows of one lane
                                                       finish a few hundred cycles apart, so no interval comes near 65,471
                                                       cycles
   19     lane clock gate test enable inverted         changes only the lane's clock activity in func; the scan shift
                                                       simulation sees it (run record verification_02)
   27     frame length written on every header cycle   the stray writes go to entries that are rewritten before the header
                                                       ends, or that no sub-frame reads
   93     sub-frame index never reset                  the index is set to 0 before the sub-frame loop reads it
   104    write-back finishes before its last entry    no stream reaches it (below)
   105    bank queue valid bits never reset            the remaining heads are granted within an internal reset of at least
                                                       7 cycles
   ====== ============================================ ======================================================================

Mutant 104 (102 in run record verification_02) differs only where the last
entry has been fetched but not issued while every slot is free, every
credit is home and the stage is at its completion slot (cycle 232). The
last entry is fetched in the cycle that the entry before it is issued, so a
slot is still in use in the next cycle, except in a row with one
correction, whose only entry is fetched one cycle after the take. A module
bound into ``rs_writeback`` counted that state over the twelve runs: it
occurred 12 times, never later than cycle 1 of the stage.
No frame was added for it.

4. Checks seen to fail
======================

``eco/compare_cases.py`` was run on copies of the patched cases with one
fault each. Every copy failed with the line below and exit 1, and the
unchanged copy passed (``CASE CHECK PASS: 12 cases``).

.. table:: Faults of the case comparison

   ======================================== ===========================================================================
   Copy                                     Failing line
   ======================================== ===========================================================================
   bit 0 of status byte 3 flipped           ``workload/expect.hex word 2844: 0C003, locked 0C000 (unit byte 3, status
                                            unit)``, also through ``make eco-case-check`` (make exit 2)
   bit 1 of a video byte flipped            ``stalls/expect.hex word 10: 00593, locked 00591 (unit byte 9, type 0)``
   one input word changed                   ``headers/input.hex word 500: 043, locked 053``
   ``expect2.hex`` removed                  ``reset_phases/expect2.hex is missing``
   file cut short                           ``protocol/expect.hex does not end on its sentinel 3FFFF``
   ======================================== ===========================================================================

The model tests failed on two faulty copies of the patched model: no
return on abandon (``test_abandoned_frame_returns_mark`` and
``test_frame_start_abandons_partial_frame``), and a return on every frame
start after a marked frame (``test_reset_counts_as_setup``,
``test_abandoned_frame_without_mark_returns_none`` and
``test_frame_start_between_complete_frames_returns_none``). Release 2.0's
model tests fail four status checks on the patched model, and were
changed to expect the bit.

5. Not run
==========

The gate-level runs, equivalence and the layout checks of the ECO
configurations were not part of this run. The four-state run, the runs
from a random start, the unit testbenches and the two- and three-lane
builds were not run on the patched RTL here. The ``blocks`` pairs and the
reset point of ``mid_reset`` rest on the design's present timing, and a
change of it may need their sizes set again, which ``make eco-bench`` and
the mutant check would show.
