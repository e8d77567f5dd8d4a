..
   ==========================================================================
   verification_05.rst : function checks of the k code
   ==========================================================================

====================================================
Run function_metal_01: k code, its cases and mutants
====================================================

1. Runs
=======

Release 2.2 sets bits 3:2 of status byte 3 to the k code of the frame's own
descriptor, as the interface datasheet, section 8.4, now defines it. The
documents, the model, the case data and the RTL carry the change as four
patches on top of release 2.1's, applied by ``make metal-sources``. The RTL
patch changes one line, the parser's first status word, which now takes
the parser's ``frame_kcode`` where it held two zero bits. The patched
model's tests cover the code, every case was regenerated with the patched
model, and six frames were appended to ``blocks`` (Test cases, section 5).

The commands below were run from the project root after ``make
metal-sources``, one at a time, on at most eight cores.

::

   make metal-model-test metal-case-check metal-bench
   make metal-function-check metal-function-check-120
   make metal-four-state metal-lanes-check

The figures are given below with those of release 2.1's function check.
The bars are 90% of lines and branches, 26 of 30 mutants over all modules
and 14 of 20 in control logic.

.. table:: Function checks

   ======================================== =============== ===================
   Figure                                   function_eco_01 function_metal_01
   ======================================== =============== ===================
   testbench runs, 108 MHz                  12 of 12        12 of 12
   testbench runs, 120 MHz                  12 of 12        12 of 12
   lines covered                            99.861%         99.861%
                                            (1439 of 1441)  (1439 of 1441)
   branches covered                         98.243%         98.243%
                                            (615 of 626)    (615 of 626)
   mutants, all modules                     26 of 30        26 of 30
   mutants, control logic                   17 of 20        17 of 20
   ``blocks`` run, ``clk_core`` cycles      116,427         157,379
   ``blocks`` input lines, output bytes     36,239, 11,607  49,481, 16,441
   model tests                              81              87
   ======================================== =============== ===================

Both configurations report ``bench_ready_low_cycles`` 18,302,
``bench_row_cycles`` 244 and ``bench_decode_cycles`` 18,239, as release
2.1 does. The bench check took 26 s at 108 MHz and 17 s at 120 MHz, and
the mutant check 301 s. The twelve runs of ``make metal-bench`` took
10.0 Verilator CPU seconds, against 11.5 s for release 2.1's RTL and cases
built the same way right before, on a machine with a load of about 4, so
the times are rough. The report lines are below.

::

   PASS  coverage     3 of 3 items passed, 32 s
   PASS  mutants      2 of 2 items passed, 301 s
   lines     99.861 % (at least 90), 1439 of 1441 covered
   branches  98.243 % (at least 90), 615 of 626 covered
   all       86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control   85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   SIGNOFF PARTIAL weathervane_dmx_metal_120 (not signed off): 3 passed

The four-state run (``reset_phases``) passed with no design assertion
message. The two- and three-lane builds passed 12 of 12 runs each, with
``bench_row_cycles`` 244 in both.

2. k code in the appended frames
================================

A module bound into a build copy of the patched RTL printed every setup
commit, first data byte and parser start, and each status unit's first
word with the parser's k code, the pending code (``next_kcode``) and the
writer's (``frame_kcode`` of ``deinterleaver``). The events of the
appended frames are given below, in ``clk_core`` cycles of the ``blocks``
run. Frames are numbered by their status units.

.. table:: k code events seen in the run

   ===== === ======= ========================================== =======================
   Frame k   Cycle   Event                                      Codes (parser, pending,
                                                                writer)
   ===== === ======= ========================================== =======================
   16    224 117,230 parse starts, and a setup of k = 192 is    1, 2, 2
                     taken 29 cycles later
   17    192 124,259 setup of k = 176 taken in the fill, 5,549  2, 3, 3
                     cycles after frame 16's status unit
   18    176 135,034 parse starts, and a setup of k = 240 is    3, 0, 0
                     taken 27 cycles later, 1,056 cycles before
                     the status unit
   19    240 141,006 parse starts, then setups of k = 176 and   0, 1, 3
                     k = 224 are taken at 141,045 and 142,765
   20    176 146,492 parse of the invalid header starts, with   3, 1, 1
                     the setup of k = 224 pending
   21    224 150,060 parse starts, nothing pending              1, 1, 1
   ===== === ======= ========================================== =======================

In frames 16 to 20 the pending code and the writer's differ from the
frame's own when its status unit is written, so either taken in place of
the parser's copy changes the unit.

3. Mutants
==========

The draw is release 2.1's: the same 52 mutants in the same places with the
same verdicts, since the change draws none. Run record verification_04,
section 3, answers the seven survivors (3, 7, 19, 27, 93, 104 and 105). No
drawn mutant lies in the status word, so four faults of the k code were
made by hand in copies of the patched RTL and run on the twelve runs, built
as ``make metal-bench`` builds them. Each fault takes bits 3:2 of status
byte 3 from another source: the configuration unit's pending code (through
a port added to the parser), 0 when the frame header is invalid, the
parser's ``kcode`` input (the writer's ``frame_kcode``, not latched), or
the code with its two bits swapped. Each was also run on the patched cases
without the appended frames. The runs that failed are below.

.. table:: Faults in the k code

   ================================= =========================================== =========================
   Fault                             Failing runs                                Appended frames that fail
   ================================= =========================================== =========================
   ``next_kcode`` of ``config_regs`` ``reconfigure``, ``blocks``, ``stalls``,    16 to 20
                                     ``protocol``, ``short_frames``
   0 on an invalid header            ``blocks``, ``headers``                     20
   the parser's ``kcode`` input      as the first fault                          16 to 20
   bits 3 and 2 swapped              ``reconfigure``, ``lanes_out_of_step``,     16, 17 and 21
                                     ``blocks``, ``mid_reset``, ``short_frames``
   ================================= =========================================== =========================

The appended frames catch every fault in ``blocks`` alone. The first fault
fails frame 17, where the setup came in the fill, and frame 18, where it
came in the parse:

::

   ERROR at 1289848.143 ns: data and status byte 4596 (unit 34, byte 3): expected start 0 type 3
   service 0 data 0a, got start 0 type 3 service 0 data 0e
   ERROR at 1306181.019 ns: data and status byte 4924 (unit 37, byte 3): expected start 0 type 3
   service 0 data 0e, got start 0 type 3 service 0 data 02

The second fails frame 20, the invalid header at k = 176:

::

   ERROR at 1367142.275 ns: data and status byte 5002 (unit 40, byte 3): expected start 0 type 3
   service 0 data 0f, got start 0 type 3 service 0 data 03

Without the appended frames the same runs fail, because the recoded
release 2.1 frames already hold setups of another k during fills and
parses (``reconfigure``, ``stalls``, ``protocol``, ``short_frames``) and
invalid headers at k = 176 and 224 (``headers``, ``blocks``). The appended
frames show each case in one run, with the codes of section 2.

4. Checks seen to fail
======================

``eco/compare_cases.py --k-code`` compares release 2.1's patched cases
with release 2.2's. Within release 2.1's lines only bits 3:2 of status
byte 3 may differ. It also follows each input stream as the writer does
and requires every status unit, kept or appended, to carry the k code of
its frame, and it lists the appended frames by case and number. On the
patched cases it passed with the lines below.

::

   blocks
     input.hex      36239 words kept,  13242 appended
     expect.hex     11607 words kept,   4834 appended, 9 of 15 status units recoded
                  appended frames 16 to 21 (k codes 1, 2, 3, 0, 3, 1)
   K CODE CHECK PASS: 12 cases, 6 frames appended

It was run on copies of the patched cases with one fault each. Every copy
failed with the line below and exit 1.

.. table:: Faults of the k code comparison

   ==================================== ==========================================================================
   Copy                                 Failing line
   ==================================== ==========================================================================
   bit 0 of a status byte 3 flipped     ``workload/expect.hex word 2844: 0C00F, release 2.1 0C002 (unit byte 3,
                                        status unit)``
   k code 1 in a frame at k = 240       ``no_parity_and_rate/expect.hex word 2082: status unit 2 reports k code 1,
                                        its frame has 0``, also through ``make metal-case-check`` (make exit 2)
   k code 0 in a frame at k = 176       ``workload/expect.hex word 5692: status unit 2 reports k code 0, its frame
                                        has 3``
   appended frame 18 coded 0            ``blocks/expect.hex word 14586: status unit 18 reports k code 0, its frame
                                        has 3``
   status unit 5 of ``blocks`` dropped  ``blocks/expect.hex word 3976: 1432F, release 2.1 1C000 (unit byte 0,
                                        status unit)``
   a unit of ``reconfigure`` dropped    ``reconfigure/expect.hex: 11549 words, fewer than the release 2.1 11557``
   last frame cut from ``blocks`` input ``blocks/expect.hex: 21 status units, but the input completes 20 frames``
   ``mid_reset/expect2.hex`` removed    ``mid_reset/expect2.hex is missing``
   ==================================== ==========================================================================

The comparison of release 2.1's cases with the locked ones gives the same
lines as before the k code mode was added, on the cases and on four faulty
copies of them.

The model tests failed on two faulty copies of the patched model: the k
code of the pending descriptor (``test_setup_latched_at_first_byte``,
``test_setup_in_fill_keeps_frame_k`` and
``test_setup_in_parse_keeps_frame_k``), and 0 on an invalid header
(``test_invalid_header_reports_mark`` and
``test_invalid_header_reports_k``). Six of release 2.1's model tests
expected bits 3:2 at 0 and were changed to expect the code.

5. Not run
==========

The gate-level runs, equivalence and the layout checks of the metal
configurations were not part of this run, nor the runs from a random
start. The events of section 2 rest on the design's present timing. A
change of it may move a setup out of the parse it is meant to meet, which
the hand-made faults of section 3 would show, but the mutant check would
not, since no drawn mutant lies in the status word.
