..
   ==========================================================================
   lanes_01.rst : row interval of the two- and three-lane builds
   ==========================================================================

=================================================
Run lanes_01: two- and three-lane builds
=================================================

1. Failing run
==============

The block is built with one lane. Copies of the RTL with ``RS_LANES`` set
to 2 and 3 were built with the top-level testbench and run through the
``workload`` case (three 72-row frames at k = 176). Both missed the row
interval limit of 256 cycles, while one lane gave 244. The workload run
reported the lines below.

::

   RS_LANES 2: bench_row_cycles 276 is over 256
   RS_LANES 3: bench_row_cycles 329 is over 256

Every other testbench run passed with two and with three lanes. The
traces below were taken on the RTL of commit 7cec4f8, before the gated
divided clocks, with and without the change of section 3. The lanes check
and the mutant runs used the RTL after the clock change, on which the RTL
before this change gave the same figures.

2. Cause
========

A trace of the two-lane ``workload`` run shows one long interval, in
lane 1 during the first frame. Every other interval of both lanes is 244
cycles. The events that lead to it are listed below, in ``clk_core``
cycles of the run (``decode_start`` of the first frame is cycle 34,604).

.. table:: Two-lane trace before the change

   ======= ================================================================
   Cycle   Event
   ======= ================================================================
   34,848  row 1 is handed to lane 1, one cycle after row 0 to lane 0
   34,977  lane 1 starts the search of row 1, whose syndromes are all zero,
           2 cycles after its key equation took them
   35,102  the syndrome stage of lane 1 is free (row 3, also zero, has gone
           on), but row 4 must go to lane 0 first
   35,170  lane 0 starts the search of row 0 after 197 cycles of key
           equation, so lane 1 runs 193 cycles ahead
   35,172  row 4 is handed to lane 0, whose syndrome stage became free only
           in cycle 35,171, and row 5 to lane 1 one cycle later, 70 cycles
           after lane 1 could take it
   35,298  the syndromes of row 5 are ready, and its key equation runs
           from cycle 35,300 to 35,497
   35,466  the search of lane 1 is idle until cycle 35,497
   35,975  row 5 completes, 276 cycles after row 3
   ======= ================================================================

The key equation stage was the only stage whose time depended on the data.
A row with errors or erasures held it for 197 - f cycles (197 at f = 0,
181 with the 16 erased columns of the second frame), but a row whose
syndromes are all zero left after 2 cycles. The search and the write-back
already take a fixed time per row for this reason. A lane whose first rows
have zero syndromes therefore runs its search ahead, and the row after them
needs its syndromes (125 cycles) and a full key equation (197 cycles) before
the search is free again 244 cycles later. With two lanes the in-order
hand-off added the wait of cycle 35,102. With three lanes, lanes 1 and 2
start on the zero rows 1 and 2, and the search of lane 1 waits 77 cycles
for row 4 (322 cycles between completions). In the third frame lane 2
starts on a zero row and waits 84 cycles (329).

One lane has the same weakness in frames whose row 0 has zero syndromes and
row 1 does not. The ``workload`` case never starts a frame that way, so its
one-lane figure stayed at 244. The ``short_frames`` run, whose two-row
frames often start on a clean row, reported a row interval of 274 cycles in
its status units with one lane, but that run does not judge the figure. A
probe stream built in the build folder from the workload's generator, with
row 0 of every frame clean and every later row in error, gave 322 cycles
with one lane. The probe was not kept as a case.

3. Fix
======

``rs_key_equation`` now runs the iterations and the evaluator on a row with
zero syndromes as on any other row, with ``key_skip`` set from the check
cycle and the degree at 0. The skip and failure flags at the end of the
evaluator keep a zero row skipped and not failed, so the search writes
nothing for it as before. A frame whose erasures exceed the parity still
leaves the stage after the check cycle, for every row alike. Every row of a
frame now holds the stage for the same time, so the lanes stay in step and
the decode time no longer depends on the data.

A one-row intake register in ``rs_syndrome`` was tried first. It let a lane
take its next row while the stage was busy, so the in-order hand-off no
longer held a lane back. It brought the two-lane ``workload`` run to 244
cycles but left 322 cycles with three lanes and in the one-lane probe, so it
was dropped.

After the change, both lanes of the first frame start their searches in
cycles 35,170 and 35,172, no row waits for its hand-off, and every row
interval of all three frames is 244 cycles. The ``workload`` figures before
and after the change are given below. The decode time is the longest count
of ``decode_start`` to ``decode_done`` over the run's 72-row frames.

.. table:: Workload figures before and after the change

   ============ =================== =================== =====================
   ``RS_LANES`` ``row_cycles``      decode time         ``ready_low_cycles``
                before / after      before / after      before / after
   ============ =================== =================== =====================
   1            244 / 244           18,369 / 18,369     18,432 / 18,432
   2            276 / 244           9,587 / 9,587       9,648 / 9,650
   3            329 / 244           6,659 / 6,662       6,720 / 6,724
   ============ =================== =================== =====================

With one lane the probe stream gave 322 cycles before and 244 after, with a
decode time of 18,252 and 18,369 cycles, and the ``short_frames`` run's
status units gave 274 before and 244 after. The two-lane decode time of 9,587 cycles
is 3% above the requirement's estimate of about 9,300.

The one-lane testbench was run with ``make bench`` in a build folder of its
own after the change. All twelve runs passed, and ``workload`` reported
``ready_low_cycles`` 18,432, ``row_cycles`` 244 and ``decode_cycles``
18,369, the figures of the RTL before the change. The sign-off command's
bench, coverage and mutant checks passed on a copy of the tree with the
change, with 99.86% of lines and 98.06% of branches covered, 26 of 30 and
16 of 20 mutants caught, and the same eight survivors.

4. Check of the two- and three-lane builds
==========================================

``make lanes-check`` (``tests/lanes.mk``) copies the RTL into
``build/lanes/rtl_N/`` with the top's default ``RS_LANES`` set to N, builds
the testbench on each copy with the compiler that ``VERILATE`` names, and
runs every run of ``design.json`` on it. It fails when a run does not end on
``BENCH PASS``, prints an error or runs past its time limit, when the
``workload`` run's row interval or decode time is missing or the row
interval is over 256 cycles, when the default cannot be set in the copy, or
when ``design.json`` and ``BENCH_TESTS`` list different runs. On the RTL
after the change it printed the lines below.

::

   RS_LANES 2: 12 of 12 runs pass, bench_row_cycles 244 (limit 256), decode time of a 72-row frame 9587 cycles, ldpc_ready low 9650 cycles
   RS_LANES 3: 12 of 12 runs pass, bench_row_cycles 244 (limit 256), decode time of a 72-row frame 6662 cycles, ldpc_ready low 6724 cycles

The check was seen to fail on the bad inputs below.

.. table:: Failures of the lanes check

   ============================================= ==================================================
   Input                                         Output line
   ============================================= ==================================================
   RTL before the change                         ``bench_row_cycles 276 is over 256`` (two lanes)
                                                 and 329 (three lanes)
   a testbench without the decode time figure    ``a figure is missing``
   a top whose parameter line reads              ``the top's default could not be set``
   ``parameter int unsigned RS_LANES = 1``
   ``LANES_SECONDS=1``                           ``timed out after 1 s, exit 124`` on every run
   ============================================= ==================================================

5. Mutants 3 and 106
====================

The sign-off command's mutant check left survivors 3 and 106 on the
one-lane build. In its draw on the RTL after the change the first of them
is number 2. Each was written as a patch of the RTL and applied to a copy
of the RTL after the change. The patches are below.

::

   --- rtl/rs_writeback.sv
   +++ rtl/rs_writeback.sv
   @@ -91,7 +91,7 @@
      assign read_go      = !write_go && next_valid && !slot_used[read_tag]
   -                        && (has_credit & BANKS'(1 << next_bank)) != '0;
   +                        && 1'b1;

   --- rtl/bank_slice.sv
   +++ rtl/bank_slice.sv
   @@ -264,12 +264,12 @@
   -      w_credit  <= 1'b0;
   +      w_credit  <= BANK == 7;
   ...
   -      w_credit <= grant[0];
   +      w_credit <= (BANK == 7) ? !grant[0] : grant[0];

The mutant check reads the RTL without its assertions, while the testbench
runs keep them, so each copy was checked both ways, with the commands below.

::

   patch -d build/lanes/mutants/tree_m3 -p1 < build/lanes/mutants/mutant_3.patch
   make lanes-check LANES_COUNTS="1 2 3" LANES_SOURCE=build/lanes/mutants/tree_m3 \
        LANES_DIR=build/lanes/mutants/tree_assert_m3
   make lanes-check LANES_COUNTS="1 2 3" LANES_SOURCE=build/lanes/mutants/tree_m3 \
        LANES_DIR=build/lanes/mutants/tree_noassert_m3 LANES_FLAGS=--no-assert

The results are given below as the runs that passed in each build.

.. table:: Mutants in the lanes check

   ====== =========== ========== ========== ========== ===============
   Mutant Assertions  1 lane     2 lanes    3 lanes    Caught
   ====== =========== ========== ========== ========== ===============
   3      on          3 of 12    3 of 12    4 of 12    every count
   3      off         12 of 12   8 of 12    9 of 12    2 and 3 lanes
   106    on          12 of 12   12 of 12   12 of 12   never
   106    off         12 of 12   12 of 12   12 of 12   never
   ====== =========== ========== ========== ========== ===============

With assertions on, mutant 3 is caught with any lane count by the write-back
stage's own check, which stopped the runs with lines such as the one below.

::

   %Error: rs_writeback.sv:273: Assertion failed in weathervane_dmx_tb.dut.gen_lane[0].u_rs_lane.u_writeback.unnamedblk10: rs_writeback: request issued to bank 1 without a credit

Without assertions, as the mutant check sees it, one lane passes and two
lanes hang in ``workload``, ``worst_rows``, ``reconfigure`` and
``lanes_out_of_step``, for example as below.

::

   RS_LANES 2  test=workload            BENCH FAIL: hang: no transfer on either port for 60000 cycles; input beat 17295 of 51853 in segment 1; ...

Mutant 106 passes every run with any lane count. The writer runs only
during Fill, while the lanes are idle, so its traffic does not depend on the
lane count. The inverted credit lets the writer's credit count for bank 7
wrap, but the writer returns to a bank only every 18 cycles and is granted
at once, so no queue overflows and no output changes. The earlier claim
that two lanes reach this mutant does not hold.

6. Two-lane contention
======================

The two-lane ``workload`` run now reaches the case that one lane never
reaches: a write-back read held for want of a credit at a bank whose
write-back queue of that lane holds two entries. The trace counts 13 such
cycles with two lanes (10 in lane 0, 3 in lane 1), 39 with three lanes and
none with one lane. The first is below.

.. table:: First contention case with two lanes

   ======= ================================================================
   Cycle   Event at bank 5
   ======= ================================================================
   37,629  the row reads of both lanes and a write-back request of lane 1
           arrive together
   37,630  lane 0's read is granted and a second write-back request of
           lane 1 arrives, while lane 1's next write-back read is ready but
           has no credit at bank 5 until cycle 37,634
   37,631  lane 1's read is granted, and lane 1's write-back queue holds
           two entries
   ======= ================================================================

Mutant 3 sends that read without a credit. In a two-lane copy of mutant 3
with only the write-back stage's credit assertion removed, the slice
reported the overflow in cycle 37,631.

::

   %Error: bank_slice.sv:144: Assertion failed in weathervane_dmx_tb.dut.gen_bank[5].u_slice.gen_queue[5]: bank 5: queue 5 overflow

7. Not checked
==============

The change was not synthesized, and neither the layout nor equivalence was
run again on it. The sign-off command's bench and mutant checks still run
one lane, so mutant 3 remains a survivor there and is caught only by the
lanes check. Only the ``workload`` and ``worst_rows`` runs judge the row
interval, and neither starts a frame on a row with zero syndromes followed
by a row in error, which is the case that showed the one-lane weakness.
