..
   ==========================================================================
   rtl_changes.rst : RTL changes after the first synthesis, and their reasons
   ==========================================================================

=====================================
RTL changes after the first synthesis
=====================================

The RTL changed three times after its first full synthesis. Each change
came from a report or a failing test, and the RTL froze at commit 813c8d2
after the last of them. The table below lists the changes.

.. table:: RTL changes

   ======================== ========== =============================================================
   Change                   Commit     Reason
   ======================== ========== =============================================================
   RS_LANES from 2 to 1     cc9f18f    first count: 71,808 cells with one lane against 124,632
                                       with two, the nearer to the planned 88,000 (rs_lanes)
   three phase clock gates  e4447c1    synthesis inferred no clock gate behind the clock mux
                                       cell, which every register sits behind (tools notes), so
                                       the plan's gates are instantiated
   divider wind-down        813c8d2    the plain synchronous clear cut ``tp_clk`` to one
                                       ``clk_core`` cycle high when reset arrived in phase 1
                                       (unit testbench of clock_reset)
   ======================== ========== =============================================================

No change was needed for scan, the clock tree or routing. The trunk copies
the three clock gates per tap in the layout, and equivalence checking proves
the copies against the RTL's gates (run record equiv_01).

After RTL freeze the RTL changed for the clock generation (review case C5
and the pending rows on clock skew, run record clock_02_gated) and once
more for the row interval. The row interval change is listed below with
the run record that gives the failing runs and their figures.

.. table:: RTL changes after RTL freeze

   ======================== ========== =============================================================
   Change                   Record     Reason
   ======================== ========== =============================================================
   full key equation on     lanes_01   ``workload`` with two lanes gave ``bench_row_cycles`` 276,
   rows with zero                      and 329 with three, over 256, and ``short_frames`` with one
   syndromes                           lane gave 274 in its status units: a row with zero
                                       syndromes left ``rs_key_equation`` after 2 cycles instead
                                       of 197, so its lane's next row reached the search late
   ======================== ========== =============================================================
