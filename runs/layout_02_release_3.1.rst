..
   ==========================================================================
   layout_02_release_3.1.rst : layouts of release 3.1, gate_01 and gate_02
   ==========================================================================

==============================================================
Runs gate_01 and gate_02: the gated netlist of release 3.1
==============================================================

1. Runs
=======

Both runs lay out the netlist synthesized from release 3.1's RTL, with
the 25 register-level gates of the specification's section 10.3, on
release 3.0's floorplan, grid, pins and scripts. The netlist holds 92,352
standard cells before the 2,259 spare cells and 94,611 with them, 137
fewer than release 3.0's. The trunk script copies each new gate once for each tap
that its registers lie under (the lane's key equation array four times,
six of the nine bank queue gates twice) and stands every copy beside the
spine cell of its tap. Each SRAM gate has one copy. Both runs took 9 and
8 minutes on 8 threads. Run gate_02 kept gate_01's synthesis, floorplan,
placement and tree, and repeated the route stage alone with the trim
change below.

2. gate_01
==========

The flow's final report gave +0.37 ns of setup at 120 MHz and no hold
miss. Sign-off's slack, clocks and electrical checks of the 120 MHz grade
passed on it (+0.289 ns of setup at ss, +0.105 ns of hold at ff), and
sign-off's power check gave 127.46 mW at 108 MHz against 183.19 mW on
release 3.0. The clock report failed at ss in both modes on slew alone:

::

   clk_core  clk_core   11474    12   3.316-3.531      3.707   4.50   0.215  pass (estimate)
   clk_core   13975    0.667   0.40     2  FAIL   clock_tap_north_0/A
   MISS clock_slew_clk_core 2 pins of the clk_core tree over their clock slew limit

The trim's fine pass had resized the one delay cell ahead of the north
tap 0, an inverting ``clkinv_16``, from ``clkdlybuf4s50_2`` to
``clkdlybuf4s25_1`` (``resize clock_net_tap_north_0 clock_pad17171 ...,
0.015 ns off the aim``). The weak delay cell then drove the tap's large
input. The fine pass judged each size by the tree's mean latency alone.
On release 3.0's layout that tap took a delay cell strong enough, and the
new gate copies beside the north spines moved the trees, so the choice
changed.

The fine pass now keeps only sizes that leave every pin of the pad chain
and the root's input at 0.40 ns or less at ss (commit d3a7bfd), the limit
that the clock report holds every clock pin to.

3. gate_02
==========

With the change the fine pass kept the ``clkdlybuf4s50_2`` ahead of the
north tap 0 (``keep clock_net_tap_north_0 3.782 ns``), so that tree stays
0.2 ns after the target on the trim's extraction, and the other trees
lie within the tolerance. On the views' extraction the clock report
passed at ss and ff in both modes:

::

   clk_core  clk_core   11474    12   3.316-3.632      3.814   4.50   0.316  pass (estimate)
   clk_core   11474    3.316    3.632   0.316   0.60  pass
   clk_core   13975    0.367   0.40     0  pass   clock_spine_north_2/A

The trim's hold session at ff read 0.244 ns from ``clk_core`` to
``clk_div2`` and 0.271 ns back, against 0.233 and 0.299 ns on release
3.0 (run hold_01). Global routing ended with 765 gcell edges over their
tracks by its own estimate and none short of tracks (release 3.0: 1,613),
and detailed routing with no violation. The final DEF has sha256
e66f29b27d7d. The three equivalence jobs of ``make equivalence`` proved
it equal to the RTL.

Runs of sign-off with ``--record`` on gate_02 (bench, size, placement,
routing, slack, constrained, exceptions, sdc and power, for each grade)
wrote the rows of ``runs/signoff.csv``. Their figures are compared with
release 3.0's below.

.. table:: Release 3.0 against gate_02

   ================================ =============== ===============
   Figure                           3.0 (int_05)    gate_02
   ================================ =============== ===============
   setup at ss, 108 MHz             +1.154 ns       +1.096 ns
   setup at ss, 120 MHz             +0.304 ns       +0.289 ns
   hold, worst corner               +0.143 ns       +0.095 ns
   power, 108 MHz                   183.19 mW       127.46 mW
   power, 120 MHz                   203.65 mW       141.73 mW
   standard cells, 108 MHz          51.18 mW        29.80 mW
   standard cells, 120 MHz          56.86 mW        33.11 mW
   cell area                        937,499 um2     945,194 um2
   utilization                      56.7%           56.8%
   latest ``clk_core`` register     3.522 ns        3.632 ns
   skew within ``clk_core``         0.238 ns        0.316 ns
   ================================ =============== ===============

The worst hold moved from 0.143 to 0.095 ns, on a path within
``clk_core`` at ff. Its paths were not traced further, since both grades
meet it.
