..
   ==========================================================================
   release_3.1.rst : release notes of Weathervane-DMX 3.1
   ==========================================================================

=================================
Weathervane-DMX 3.1 release notes
=================================

1. Release
==========

Release 3.1 of Weathervane-DMX is a power recovery of release 3.0 on every
layer: the same function, with clock gates on the SRAMs and on the wide
register groups that load on few edges, laid out again. The outline
(3,351.0 x 2,393.6 um), the macro placement, the power grid, the pins and
the pin order are release 3.0's, so that chip integration sees the same
abstract. Both grades judge the one layout: ``signoff/weathervane_dmx.toml``
under the 108 MHz limits and ``signoff/weathervane_dmx_120.toml`` under
the 120 MHz limits, which from this release hold a workload power goal of
170.0 and 189.0 mW.

The release layout is run gate_02, built at commit 69a8a2c, with a final
DEF of sha256 e66f29b27d7d. ``make signoff`` from a clean clone at that
commit, with an empty build folder and the locked folder beside it,
rebuilt that layout and its views, and both release runs ended in SIGNOFF
PASS (32 checks passed each, frozen and levels not applicable), with the
lock compared, every configured fault caught and the figures within 2% of
the rows that runs with ``--record`` had written on gate_02 itself. The
project's own checks then passed on the same layout at both grades (run
record signoff_07). No file was changed and no pull made in that clone.

2. Function
===========

The function is release 3.0's. The RTL adds 25 clock gates and their
enables (the specification's section 10.3), and each gated register keeps
its own load condition. The testbench gives release 3.0's figures in all
twelve runs, with 99.86% of lines and 97.78% of branches covered and 26 of
30 and 17 of 20 mutants caught (run record verification_07). Each gate
has a design assertion that its enable equals its group's load condition,
and each was seen to fail with its enable forced, in the testbench and in
broken unit test runs. Equivalence checking proves the synthesized and the
layout netlists equal to release 3.1's RTL, but not release 3.1 equal to
release 3.0's RTL (section 5).

3. Power
========

Release 3.0's workload power was broken down first (run record power_01).
Its standard cells took 51.2 mW at 108 MHz, not the 87.2 mW that the plan
had assumed, because the SRAMs' Liberty view charges 13.8 pJ on every
``clk0`` edge whether the macro is selected or not, 36.0 mW in all. The
measures were ranked by the saving that the breakdown predicts, and the
six below were built. The measured saving of each lane and slice measure
counts release 3.0's registers and their share of the tree, at the
tree's cost per register, against the registers, tree and gates of its
new domain, both from the power breakdown of the release runs. The SRAM
measure counts the SRAMs' Liberty power, and the totals are measured
directly.

.. table:: Measures at 108 MHz, predicted and measured (mW)

   ==================================== ========== =========
   Measure                              Predicted  Measured
   ==================================== ========== =========
   SRAM clocks, 12 gates                34.55      34.35
   bank slice queues and return data    13.78      13.73
   key equation array                   3.46       3.32
   write-back list and slot data        2.29       2.28
   correction list of the search        2.16       2.16
   syndrome accumulators and slot data  0.75       0.67
   SRAM gates, the rest of the lane and -0.4       -0.78
   the trunk
   total                                56.6       55.73
   ==================================== ========== =========

The breakdowns of both releases are compared below. The standard cells
fall by 42% at both grades, against the 15% that section 17 of the plan
asks for, and by 21.4 mW without the SRAMs' Liberty power.

.. table:: Workload power by group at tt (mW)

   ========================================= ============ ============ ============ ============
   Group                                     Release 3.0, Release 3.1, Release 3.0, Release 3.1,
                                             108 MHz      108 MHz      120 MHz      120 MHz
   ========================================= ============ ============ ============ ============
   clock network cells and wires             19.64        11.62        21.82        12.91
   clock gates                               0.09         0.21         0.10         0.23
   registers, clock pins                     24.26        10.78        26.96        11.98
   registers, data pins, leakage and outputs 1.09         1.09         1.21         1.21
   combinational logic                       6.10         6.11         6.78         6.79
   standard cells                            51.18        29.80        56.86        33.11
   SRAM Liberty view                         36.01        1.66         39.99        1.82
   SRAM model                                96.00        96.00        106.80       106.80
   total (``power_mw``)                      183.19       127.46       203.65       141.73
   ========================================= ============ ============ ============ ============

4. Figures
==========

The table below compares release 3.0's figures with release 3.1's, from
each release's runs of ``make signoff``: slack, IR drop, power, cells and
utilization from the sign-off command, and the clock figures from the
project's clock and exit reports on the release runs' parasitics.

.. table:: Release 3.0 against release 3.1

   ================================= =============== =============== =============
   Figure                            Release 3.0     Release 3.1     Limit
   ================================= =============== =============== =============
   setup slack, 108 MHz, ss          +1.154 ns       +1.096 ns       >= 0
   setup slack, 120 MHz, ss          +0.304 ns       +0.289 ns       >= 0
   hold slack, ff                    +0.143 ns       +0.095 ns       >= 0
   hold at ff, ``clk_core`` to       0.233 ns        0.244 ns        >= 0
   ``clk_div2``
   latest ``clk_core``, ss, without  3.522 ns        3.632 ns
   derate
   latest ``clk_core``, ss, derated, 3.698, 3.692 ns 3.814, 3.825 ns 4.5 ns
   func and shift
   forwarded pins, ss, derated       3.805 ns        3.854 ns        5.0 ns
   skew within ``clk_core``, ss      0.238 ns        0.316 ns        0.6 ns
   skew within ``scan_clk``, shift   0.353 ns        0.349 ns        0.6 ns
   crossing skew                     0.221 ns        0.112 ns        0.7 ns
   clock pin slew, ss and ff         0.349, 0.170 ns 0.367, 0.170 ns 0.40 ns
   static IR drop, worst rail, 108   0.48%, 0.53%    0.35%, 0.39%    3%
   and 120 MHz
   power on the workload, 108 and    183.2, 203.6 mW 127.5, 141.7 mW 170, 189 mW
   120 MHz
   standard cells' power, 108 and    51.2, 56.9 mW   29.8, 33.1 mW   43.5, 48.3 mW
   120 MHz
   synthesized cells                 94,748 (2,259   94,611 (2,259   about 88,000
                                     spares)         spares)
   utilization                       56.7%           56.8%           55%
   spare reach                       142.9 um        142.8 um        150 um
   spare outputs with a free access  2,105 of 2,105  2,105 of 2,105  every output
   point
   ================================= =============== =============== =============

The clock gates put their own tree below each gate, as release 3.0's phase
gates do, and the trim balances them with the rest. The latest
``clk_core`` register moved 0.11 ns later and the skew within ``clk_core``
rose to 0.32 ns, within the aim of 0.45 ns. The fine pass of the trim now
keeps no delay cell size that slows a clock pin past 0.40 ns at ss, after
the first layout left 0.667 ns at a tap input (run record
layout_02_release_3.1).

5. Open items
=============

The pending list is empty. The items below are known weaknesses.

* The SRAM clock gates' 34.3 mW of saving rests on the SRAMs' typical-only
  view and is an estimate. The standard cells meet their own bar without
  it.
* Release 3.1's netlist is not proved equal to release 3.0's RTL: the
  release job ends NOT-EQUIVALENT on the twelve SRAM clock pins, which no
  register's enable stands for, and on the bank slices' queue heads in a
  state that no run reaches (``tools/equiv/README.rst``).
* A mutant that only widens a gate's enable changes no port and is caught
  only by the command's proof. Mutant 18 of the draw survives that way,
  and the first mutant bar is met with none to spare.
* ``lane_open`` in the lane's four enables is seen by no test.
* The erasure flags, the configuration registers, the writer's services
  and the parser's header tables are not gated, and no cell was
  downsized (run record power_01).
* The hold within ``clk_core`` at ff fell from 0.143 to 0.095 ns, and its
  paths were not traced.
* SRAM timing and power rest on a typical-only view and are estimates.
