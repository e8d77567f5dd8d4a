..
   ==========================================================================
   rs_lanes.rst : first synthesis count and the choice of RS_LANES
   ==========================================================================

======================================
Run record: first count and RS_LANES
======================================

1. Run
======

The full RTL was synthesized flat at the slow corner (ss, 100 C, 1.60 V)
against the functional constraints, with registers kept and polarity
preserved, once for each lane count. Synthesis met the 9.259 ns clock by
its own layout estimate in both runs. The SRAM view is typical only.

.. table:: Cell counts by lane count

   ========= ======== ========= =====================
   RS_LANES  Cells    Registers Distance from 88,000
   ========= ======== ========= =====================
   1         71,808   10,953    -16,192 (-18%)
   2         124,632  18,127    +36,632 (+42%)
   3         177,456  25,301    +89,456 (estimate)
   ========= ======== ========= =====================

The third row adds a second lane's 52,824 cells to the two-lane count, so
it is an estimate. A lane costs 52,824 cells against the plan's 39,000.
Its register count (6,348) follows the double-buffered correction buffer,
the syndrome and evaluator copies and the search registers. The rest of
the block is about 19,000 cells.

2. Decision
===========

RS_LANES is set to 1, the count nearest the planned 88,000 cells. The
design remains off the planned size, 18% below it. With one lane the
testbench's workload run (three 72-row frames at k = 176) reported the
figures below, on the RTL of this record.

.. table:: Throughput with one lane

   ======================= ======== ========
   Figure                  Measured Limit
   ======================= ======== ========
   bench_ready_low_cycles  18,430   20,000
   bench_row_cycles        244      256
   ======================= ======== ========

The margin on ``ldpc_ready`` low time is 8%. With two lanes the same run
reported 9,646 and 276, so two lanes miss the row interval limit in 72-row
frames. That weakness stays listed until its cause is found, since two
lanes are within the accepted range.
