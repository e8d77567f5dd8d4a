..
   ==========================================================================
   verification_02.rst : function checks on the gated divided clocks
   ==========================================================================

==================================================
Runs function_03 and function_04: gated clocks
==================================================

1. Runs
=======

The divided clocks are now ``clk_core`` passed by two clock gates, enabled by
the phase count qualified with the internal reset. The forwarded clocks are
high for one ``clk_core`` high phase (4.63 ns) and low for the rest of their
period, where the testbench still expected half the period. The testbench
checks were rewritten to the new waveform, a twelfth run (``short_frames``)
was added for the fence, and ``worst_rows`` gained a frame that fills the
correction buffer.

Both function runs used the RTL of commit 469c6c2, which later commits up to
3e9178e leave unchanged, taken from a clean export of the commit. Run
function_03 had the rewritten clock checks only. Run function_04 had the
testbench and cases of this record. The lock check was run on its own from
the project root and passed (2 of 2 items). The function checks are given
below with function_02, the last run on the RTL with divider flops.

.. table:: Function checks

   ======================== =============== =============== ===============
   Figure                   function_02     function_03     function_04
   ======================== =============== =============== ===============
   testbench runs           11 of 11        11 of 11        12 of 12
   lines covered            99.72%          99.72%          99.86%
   branches covered         97.74%          97.72%          98.05%
   mutants, all modules     26 of 30        26 of 30        26 of 30
   mutants, control logic   16 of 20        16 of 20        16 of 20
   ======================== =============== =============== ===============

The bars are 26 of 30 and 14 of 20. The twelve runs of function_04 took
9.7 s of simulation together, against an aim of 40 s, with 0.8 s for
``short_frames``. The workload run reported ``bench_ready_low_cycles``
18,432 and ``bench_row_cycles`` 244, as before. Lines 211 and 212 of
``bank_slice.sv``, the arbiter's turn after a parser grant, are now reached
by ``short_frames``. The two lines still uncovered are the key equation's
iteration limit (``rs_key_equation.sv`` lines 192 and 193).

2. Forwarded clock checks
=========================

The testbench checks the forwarded clocks at every edge instead of by
period. Edge times and reset counts are noted just before ``clk_core``
moves, so the blocks woken by the forwarded edges see the edge that caused
them. The checks are armed on the third edge of the first reset and are
listed below.

.. table:: Forwarded clock checks

   ========================= =========================================================
   Check                     Fails when
   ========================= =========================================================
   rise on ``clk_core``      a forwarded clock rises off a ``clk_core`` rising edge,
                             or goes from 0 to X
   high phase                a forwarded clock falls anywhere but on the falling edge
                             that follows its rise (a short pulse included)
   low time                  a low time is shorter than 2 or 4 periods less one high
                             phase (13.889 and 32.407 ns), or longer with no reset
                             in between
   low phase                 either forwarded clock is high at the end of a
                             ``clk_core`` low phase
   rise in reset             a rise on edge 3 or later of a reset, or on edge 1 or 2
                             after the first edge that samples ``rst_n`` high
   restart                   ``ldpc_clk`` and ``tp_clk`` do not both rise on edge 3
                             after the first edge that samples ``rst_n`` high
   pulse on the reset edge   the ``reset_phases`` run meets no pulse that began on
                             the edge at which the internal reset falls
   ========================= =========================================================

The ``tp_clk`` rise without an ``ldpc_clk`` rise, the output hold and the
outputs in reset are checked as before. In ``reset_phases`` the five resets
(one at the start, four in mid-traffic in each ``clk_core`` phase of a
``tp_clk`` period, each of 8 cycles) end in a checked restart. Three pulses
began on edge 2 of a reset, the edge at which the internal reset falls, and
each completed its high phase. The ``mid_reset`` run met one more. The same
holds from a random start state and in the four-state run.

The RTL gives the reset timing below, counted from a fall of ``rst_n`` a
quarter period before edge 1. The last forwarded pulse rises on edge 2, so
both clocks are stopped from edge 3 on. The specification's row of at most
4 edges keeps one edge for a fall that resolves late in the synchronizer,
as its row of at most 3 for the registers does.

.. table:: Reset timing seen in the runs

   ================================== ====================================== =============
   From                               To                                     Edge
   ================================== ====================================== =============
   ``rst_n`` fall                     last forwarded rise (at most)          2
   ``rst_n`` fall                     forwarded clocks stopped               3
   first edge sampling ``rst_n`` high first ``ldpc_clk`` and ``tp_clk`` rise 3
   ================================== ====================================== =============

Each check was seen to fail on a copy of ``clock_reset.sv`` (or of the
previous commit's clock files) placed in the bench build under
``build/tb/faults``, with ``make -f tb/bench.mk bench-reset_phases
BENCH_RTL="..."`` naming the copy in place of the original. The first
failing lines of each are given below.

.. table:: Clock faults and their first failing lines

   ===================================== =============================================================================
   Copy                                  First failing lines
   ===================================== =============================================================================
   enables without reset_n (case D1)     ``ldpc_clk rose on clk_core edge 4 after rst_n fell; none may rise from edge
                                         3 of a reset``, ``ldpc_clk low for 4.630 ns, shorter than 2 clk_core periods
                                         less one high phase (13.889 ns)``
   qualifiers swapped                    ``tp_clk low for 13.889 ns, shorter than ...``, ``tp_clk rose at 124.997 ns
                                         with no ldpc_clk rising edge``, ``ldpc_clk low for 32.407 ns, not 13.889 ns,
                                         with no reset in between``
   phase count not held in reset         ``ldpc_clk did not first rise on the third clk_core edge after rst_n rose``;
                                         in the four-state run ``ldpc_clk went from 0 to x``
   gates clocked by the inverted clock   ``ldpc_clk rose at 101.849 ns, off the clk_core rising edge at 97.220 ns``
   gates without their latch             ``ldpc_clk high from 106.479 to 106.479 ns, not for the clk_core high
                                         phase ...`` (a zero-width pulse), ``ldpc_clk rose on clk_core edge 2 after
                                         rst_n rose``
   ``ldpc_clk`` inverted                 ``ldpc_clk 1 tp_clk 0 at the end of a clk_core low phase, not low``
   gates also closed by ``rst_n``        ``no reset met a forwarded clock pulse on the edge at which the internal
                                         reset falls``
   divider flops of commit 7cec4f8       ``ldpc_clk 1 tp_clk 1 at the end of a clk_core low phase, not low``,
                                         ``ldpc_clk high from 106.479 to 115.738 ns, not for the clk_core high phase``
   ===================================== =============================================================================

Mutants 17 (phase count stepping by 3) and 20 (inverted synchronizer
output) of the draw also fail ``reset_phases`` on the restart and
rise-in-reset checks.

The unit testbench of ``clock_reset`` follows the same rules with the gates
in place, checks that both gates pass ``scan_clk`` when ``scan_en`` is
high, and keeps its qualifier and phase table checks. Besides its two
injections (a glitch in reset, an inverted qualifier) it now refuses a
stretched ``ldpc_clk`` pulse and a skipped ``tp_clk`` pulse. The failing
lines are ``ldpc_clk high for 1000`` and ``tp_clk low for 75000, not 35000,
with no reset in between``.

3. Fence and short frames
=========================

The ``short_frames`` run sends sixteen frames of one and two rows at mixed
k, mostly selected video. ``tp_ready`` is high in about one ``tp_clk``
cycle of four, with an occasional low stretch of 200 to 600 cycles. F0
therefore stays full, the parser stops and starts by the word, and the
writer of each frame waits at the parser's column. A probe in a build copy
counted 8,235 cycles in which the writer was held by the fence, 1,122 of
them by an outstanding parser read alone (170 in ``stalls`` and 245 in
``protocol``).

A copy of ``parser.sv`` whose fence ignores the outstanding reads
(``fence = position_column``) still passes all twelve runs, so no failing
line can be given. In that copy a second probe logged every parser read and
writer write at the banks. The write of a byte never reached the SRAM while the
parser's read of that byte was pending, and came at the earliest two cycles
after the read's grant. The read is issued with the parser's position, and
the fence moves a cycle later, so the writer's write of the same byte
enters its queue at least three cycles after the read was issued. With only
the writer and the parser at a bank the arbiter alternates between them, so
a read at the head of its queue waits at most one cycle and always goes
first. The term is a second guard that no port can see in this build. It stays
an untested term of the RTL, listed as a test gap in the README, and it is
no miss of any check or target, so it left the pending list.

4. Survivors
============

The RTL change left the draw in place. Every mutant keeps its number, except
29 of the previous draw, which is now 28 at the same place and with the
same change. The survivors are the same eight. Each was run against the
twelve runs by rebuilding the draw's mutated design with the current
testbench, and none of them fails a run. The answers are given below.

.. table:: Surviving mutants

   ====== ============================================ ======================================================================
   Number Change                                       Answer
   ====== ============================================ ======================================================================
   3      write-back read issued without a credit      needs two lanes at a bank: the two- and three-lane runs of
                                                       ``make lanes-check`` catch it once the RTL's assertions are off,
                                                       as the mutant check reads it (run record lanes_01)
   6      row interval saturates at 0xFFBF             the count restarts at every ``decode_start``, and rows of one lane
                                                       finish a few hundred cycles apart (274 at most in the runs, 244
                                                       after the change of run record lanes_01), so no interval comes
                                                       near 65,471 cycles and no output changes
   19     lane clock gate test enable inverted         in func the lane's gate stays open, which changes only the lane's
                                                       clock activity in every run, so no port sees it. The scan shift
                                                       simulation does see it (below)
   28     frame length written on every header cycle   the stray writes go to entries that are rewritten from their own
                                                       bytes before the header ends, or to entries at or above the
                                                       sub-frame count, which no sub-frame reads
   92     sub-frame index never reset                  the index is set to 0 in the frame check state, the only way into
                                                       the sub-frame loop, before any read
   102    write-back finishes before its last entry    finish can see the last entry unissued only in the cycle after it
                                                       is fetched, and only at cycle 232 of the stage. The new
                                                       ``worst_rows`` frame fills the 64-entry buffer with corrections
                                                       in four banks of every row and drains by cycle 191 at most
                                                       (147 with random columns), so the window is never reached
   103    bank queue valid bits never reset            the tail bits are reset, so at most four heads (one per requester)
                                                       remain, and the arbiter grants them in the first four cycles of an
                                                       internal reset that lasts at least 7, with their credits and returns
                                                       held in reset
   106    bank 7 write credit inverted                 the writer's credit count for bank 7 then runs through all four
                                                       values, so only a queue overflow at bank 7 would show. That needs
                                                       writes to bank 7 in consecutive cycles while the parser takes every
                                                       other grant there. Only padding writes every cycle, and it meets
                                                       the parser's reads in one bank only when the parser is 36 columns
                                                       ahead in a one-row frame. No run reaches that, and no case was
                                                       made for it here
   ====== ============================================ ======================================================================

Run record verification_01 said that two lanes would reach mutant 106. The
two- and three-lane runs of run record lanes_01 do not catch it either,
because the writer runs during Fill while the lanes are idle, so the lane
count does not change the writer's pressure on bank 7.

For mutant 19, the scan shift simulation was run on the layout netlist of
route_06 with the test enable of the four lane gate cells driven by
``~scan_en``. Fourteen of the 16 chains failed (``SCAN SHIFT FAIL: 14 of 16
chains, 11388 flops``), where the unchanged netlist with the same chain list
passes. The mutant runs use the testbench alone, so the draw keeps it as a
survivor. The RTL has no chains, so no testbench run can reach it.

Neither bar has margin beyond the one mutant that each allows. Every
survivor is either out of reach of a one-lane build or changes no output,
so a further RTL change that draws a mutant no port shows will fail the
all-modules bar.

5. Other runs
=============

The four-state run of ``reset_phases`` (``make -f tools/sim.mk
sim-four-state``) passes with no design assertion message. The twelve
runs from a random start state (``make -f tools/sim.mk sim-random``) pass,
all with no design assertion message. ``make unit-test``, compiled with the
simulator, passes: the core units with their injections, 872 RS rows, the
output units on three seeds and the gated clock ordering check. The core
units also pass over seeds 1 to 10 in Verilator.

6. Open items
=============

The items below were not closed by these runs.

* The fence's outstanding-read term is not seen by any run (section 3).
* In ``short_frames`` one lane reported 274 cycles between the two row
  completions of a two-row frame, against 244 in steady state. The run does
  not judge the row interval, which the specification limits to 256 in the
  workload. Its cause was not looked into here. Run record lanes_01 (Run
  lanes_01: two- and three-lane builds, section 2) later found its cause.
  A row whose syndromes were all zero left the key equation stage after 2
  cycles, where a row in error took up to 197, so a lane whose frame began
  on a clean row ran its search ahead and then waited for the next row's
  full key equation. The fix of that record's section 3 runs every row
  through the stage for the same time, and ``short_frames`` then gave 244
  cycles.
* With the simulator's compiler, the core unit testbenches fail on seeds 5,
  7 and 9, the same way on commit 7cec4f8. On seeds 7 and 9 ``ldpc_port``
  reports ``ldpc_ready high in reset`` at time 0, before its reset has
  acted. On seed 5 the ``map`` injection of ``deinterleaver`` and the
  ``done_twice`` injection of ``rs_scheduler`` are not caught. Run record
  verification_03 (Run unit_01: core unit testbenches over seeds 1 to 10)
  gives the causes, all three in the testbenches, and their fixes.
* The forwarded clocks were checked in RTL simulation only. Their duty
  distortion in the layout is left to the clock report.
