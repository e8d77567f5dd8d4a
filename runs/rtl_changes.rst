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

Release 2.0 changes the RTL for its 120 MHz grade. The change is listed
below with the run record whose path report calls for it.

.. table:: RTL changes for release 2.0

   ======================== ========== =============================================================
   Change                   Record     Reason
   ======================== ========== =============================================================
   reformulated key         signoff_02 the worst path of release 1.0, ``u_key_equation.lambda[175]``
   equation and Forney                 to ``u_key_equation.delta[2]``, holds +0.093 ns at 108 MHz:
   factor                              a GF(256) product and an eight-level XOR tree, about 7.5 ns
                                       after clock to output, which leaves about -0.80 ns at
                                       120 MHz. The discrepancy and the evaluator now come from
                                       registers of a 129-element array, and ``rs_chien_forney``
                                       multiplies the evaluator sum by alpha^(-(n-k) s)
   ======================== ========== =============================================================

Both RTL versions were synthesized against the 120 MHz constraints, with
the results below. The worst key equation path of the new RTL runs from
``delta`` to ``theta`` through one multiply, one add and the select. The
worst path of the synthesis estimate moves out of the key equation into
``rs_syndrome``, which is not changed here and still misses.

.. table:: Synthesis at 8.333 ns before and after the key equation change

   ============================== ============================ ============================
   Figure                         Release 1.0 RTL              Release 2.0 RTL
   ============================== ============================ ============================
   cells                          73,564                       92,908
   ``rs_lane`` cells              50,692                       70,138
   estimated miss                 0.51 ns                      0.69 ns
   worst path of the estimate     ``u_key_equation.state`` to  ``u_syndrome.consume_word``
                                  ``u_key_equation.delta[2]``  to ``u_syndrome.syndromes``
   key equation stage (k = 176)   197 cycles                   67 cycles
   ============================== ============================ ============================
