..
   ==========================================================================
   checks_01_bringup.rst : scan shift, clock and exit timing checks
   ==========================================================================

=======================================================
Runs checks_01 to checks_09: the project's own checks
=======================================================

1. Checks
=========

Three checks cover what the sign-off command does not measure. Each reads
the latest layout that the flow has written, as DEF, and each fails when it
cannot run. The targets are listed below.

.. table:: Targets of ``scripts/checks.mk``

   ============== ====================================== ==========================================
   Target         Scripts                                Judged
   ============== ====================================== ==========================================
   scan-shift     ``scan_shift/netlist.tcl``,            every chain of the chain report delivers
                  ``scan_shift/scan_shift_tb.sv``        zeros, ones, 0101 and a walking one
   clock-report   ``clock_report.tcl``,                  insertion delay, skew within each domain,
                  ``layout_timing.tcl``                  crossing skew, clock-path slew
   exit-report    ``exit_timing.tcl``,                   setup and hold slack for each ordered pair
                  ``layout_timing.tcl``                  of clocks, crossing skew
   ============== ====================================== ==========================================

The scan shift simulation holds ``test_mode`` and ``scan_en`` at 1,
``clk_core`` at 0 and ``rst_n`` asserted, so that a reset which leaks past
``test_mode`` breaks a chain. It shifts 3,624 cycles of ``scan_clk`` and
compares every chain after its length in the chain report. The timing
checks run one openroad session for each mode and corner (``func`` and
``shift``, ss_100C_1v60 and ff_n40C_1v95). A routed layout is read with the
sign-off run's extracted parasitics, and an SPEF that leaves a loaded net of
the layout without parasitics stops the session. Before routing, wires are
estimated from placement with the flow's wire model.

Insertion delay and skew are judged on latencies without derates. The late
latency with the 5% derate is printed beside them, because every setup and
hold check holds that OCV itself. A sink is a flop or SRAM clock pin. The two
divider flops drive a clock, so they belong to the tree in ``func`` and are
ordinary sinks in ``shift``. Crossing pairs are the launch and capture
registers of every timed path between two clocks. A scan input whose
enable is held at 0 in ``func`` is left out of them. Each miss is printed as
``MISS KEY ...``, and a miss whose key is listed in ``signoff/pending`` leaves
the target passing.

2. Routed layout (checks_02)
============================

Run ``checks_02`` read the routed layout of run ``route_05`` with the
parasitics of the sign-off run on it. The scan shift simulation passed all
16 chains (15 of 712 flops and one of 708, 11,388 in all) in 4 minutes.

The clock report is summarized below. Figures on ``clk_core`` include the
12 SRAM clock pins, whose view is typical only, so they are estimates.

.. table:: Clock report of run checks_02 on route_05 (ns)

   ========================================= ========= ========= ========= ========= =======
   Item                                      func ss   func ff   shift ss  shift ff  Limit
   ========================================= ========= ========= ========= ========= =======
   ``clk_core`` tree, latest sink            4.365     1.609     4.358     1.605     4.5
   same, with the late derate                4.583     1.689     4.576     1.686
   ``clk_div2`` tree, latest sink            4.713     1.694     3.898     1.443     5.0
   ``clk_div4`` tree, latest sink            4.250     1.529     3.487     1.294     5.0
   skew in ``clk_core`` or ``scan_clk``      1.364     0.500     1.364     0.500     0.6
   skew in ``clk_div2`` and ``clk_div4``     0.005     0.004                         0.6
   worst crossing skew (532 pairs)           0.498     0.124                         0.7
   worst clock-path slew                     0.463     0.185     0.463     0.185
   ========================================= ========= ========= ========= ========= =======

The exit-criteria report is summarized below. No crossing endpoint fails in
any mode or corner.

.. table:: Exit-criteria report of run checks_02 on route_05 (ns)

   ============================ ========================= ========================= ========= =========
   Item                         func ss                   func ff                   shift ss  shift ff
   ============================ ========================= ========================= ========= =========
   worst crossing setup slack   1.157 (div2 to core)      3.068 (core to div4)      23.193    25.665
   worst crossing hold slack    0.314 (core to div2)      0.079 (core to div2)      0.973     0.276
   ``clk_core`` setup, hold     0.369, 0.475              3.141, 0.120
   ============================ ========================= ========================= ========= =========

The worst slacks agree with the sign-off run on the same layout (setup
0.369 ns and hold 0.314 ns at ss, setup 3.068 ns and hold 0.079 ns at ff,
in ``func``). On ``route_03`` the skew within ``clk_core`` at ss was
1.323 ns here and 1.3228 ns in the sign-off run's ``clock_skew_ns``. Run
``route_04`` gave the same verdicts as ``route_05`` in all three checks.

3. Misses
=========

Skew within ``clk_core`` at ss is 1.364 ns, against 0.6 ns. One sink causes
it:

::

   clk_core   11354    3.001    4.365   1.364   0.60  FAIL
             1 sinks lie more than 0.6 ns before the latest:
               u_clock_reset.u_div4.gen_quarter.toggle$_DFF_P_/CLK (3.001)

The first stage of the divide-by-4 counter is clocked from the divider tap
with the divider flops, 1.36 ns ahead of the latest sinks. Its output feeds
no clock, so it counts as a sink. The other 11,353 sinks lie within 0.6 ns
of each other.

In ``shift`` the same flop and the two divider flops shift as ordinary
sinks, and the 19 ``clk_div4`` registers (3.49 ns) lead the latest
``clk_core`` sinks by 0.87 ns. In ``func`` the divided trees are balanced
against the divider's clock-to-output time, which ``shift`` bypasses. 22
sinks lie more than 0.6 ns ahead of the latest, and every hop between the
trees passes a lockup latch. Shift hold is met (0.475 ns at ss).

At ss, the latest ``clk_core`` sink with the late derate is at 4.583 ns,
above 4.5 ns, while the tree itself takes 4.365 ns. The check judges the
latter.

4. Placed layout (checks_01)
============================

Run ``checks_01`` read ``3_place``, which runs ``route_04`` and
``route_05`` share, with wires
estimated from placement and an ideal clock for the port budgets. All
three checks ran. The scan shift simulation passed all 16 chains. The
clock nets are not buffered yet, so the latest ``clk_core`` sink lies at
51 ns at ff and 117 ns at ss, every insertion and skew item fails, and the
exit report fails the crossings in ``func`` (worst hold -50.8 ns at ss).
``shift`` passes the exit report, since its only crossings are the port
paths, with a period of 40 ns.

5. Each check seen to fail
==========================

Each check was run once on a bad input, with the results below. Runs
``checks_04``, ``checks_06`` and ``checks_07`` started from the layouts of
``route_04``, and the others from ``route_05``.

.. table:: Checks on bad inputs

   ========== ============= ============================================ ===================== =============================
   Run        Target        Change                                       Without it            With it
   ========== ============= ============================================ ===================== =============================
   checks_04  scan-shift    SCD of ``u_parser.frame_length[2][8]``       16 chains pass        chain 5 FAIL, 728 of 728
                            (chain 5, position 300) tied low                                   ones and 364 of 728 0101
                                                                                               bits wrong, exit 1
   checks_05  scan-shift    chain report line 5001 without its           16 chains pass        no verdict, "chain report
                            position                                                           line 5001 cannot be read"
   checks_06  clock-report, ``clkbuf_0_net176`` (root of the             ``clk_div2`` 4.934,   10.749, 6.254, -5.648 and
              exit-report   ``clk_div2`` tree) moved 3.5 mm to the       crossing skew 0.438,  -5.075, all FAIL
                            north-east corner of ``4_cts``               hold core to div2
                                                                         0.532, setup div2 to
                                                                         core 1.173
   checks_07  clock-report  ``func`` constraints with a clock-path       slew not judged       66 ``clk_core`` pins and one
                            slew limit of 0.3 ns                                               ``clk_div4`` pin over, FAIL
   checks_08  clock-report  ``route_05`` with the parasitics of          verdict               no verdict, SPEF older than
                            ``route_03``                                                       the layout
   checks_09  clock-report  as checks_08, with the SPEF dated after      verdict               no verdict, 12,183 loaded nets
                            the layout                                                         without parasitics
   ========== ============= ============================================ ===================== =============================

6. Simulator
============

Run ``checks_03`` first built the scan simulation in Verilator with the
kit's models at zero delay. At -Os its C++ took half an hour to compile,
and at -O0 half a minute, with runs of a few seconds. Chains 0 and 15, the
two that cross a clock tree through a lockup latch, shifted as 711 and 707
flops. Verilator ignores the kit's unit delay on the flop primitives, and
with zero delay it let data pass the latch in the cycle that it was
launched. Icarus at zero delay failed eight chains on races in the clock
tree. Icarus with the kit's unit delay on every flop passed all 16 chains on
the same netlist, and a probe on chain 0 showed the latch holding the launch
flop's old value through the rising edge.

Run ``checks_10`` then ran the same netlist and testbench in the project's
own simulator, with the kit's models and unit delay. All 16 chains passed in
2 s, and the netlist with chain 5's scan input tied low failed chain 5 alone,
as in ``checks_04``. The check now runs there. Icarus is not used.

7. Not checked
==============

The constraints set no clock-path slew limit in either mode, so clock slew
is printed and not judged (worst 0.452 ns at ss, on
``clock_spine_north_1/A``). The scan simulation checks chain order and
connectivity at zero wire delay, and shift timing rests on the sign-off
run's ``shift`` mode. Figures at the SRAMs rest on their typical view.
