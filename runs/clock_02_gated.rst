..
   ==========================================================================
   clock_02_gated.rst : gated divided clocks and the tree trim
   ==========================================================================

=================================================
Runs route_07 to route_09: gated divided clocks
=================================================

1. Cause
========

On route_06 the divided clocks came from two divider flops and two clock
muxes beside their ports. The divider's clock to output (0.76 ns at ss),
its mux (0.34 ns) and the local tree lay in the clock path of every divided
register, so the divider flops had to lead the other ``clk_core`` registers
by about 1.2 ns. In shift mode they were plain scan flops and kept that
lead, and the clock report read a skew of 1.31 ns within ``scan_clk``
against 0.6 ns:

::

   Table 2: skew within each clock domain, without derates (ns)
   scan_clk   11396    2.999    4.309   1.310   0.60  FAIL

No tap or padding of that structure meets 0.6 ns within a domain, 0.7 ns on
crossings and the 5.0 ns cap together, as the specification's section on
dividers showed before the change.

2. Change
=========

``clk_div2`` and ``clk_div4`` are now ``clk_core`` passed by two clock gates
(``clock_gate``, the kit's ``sdlclkp_4``), enabled by ``div2_edge`` and
``div4_edge`` ANDed with the internal reset and opened by ``scan_en``. The
constraints define each divided clock on its gate output with edges 1, 2
and 5 or 1, 2 and 9 of ``clk_core``. The trunk script hangs each gate beside
the spine cell of the tap nearest its port registers, and the forwarded
clocks are leaves of those trees. Every register of the three domains then
sits behind the clock mux, one trunk path, at most one gate and one local
tree.

3. Run route_07: gated clocks, placement balance only
=====================================================

The clock report on route_07 with sign-off's parasitics (a run of the
parasitics, slack, clocks and electrical checks, setup +0.368 ns at ss,
hold +0.110 ns at ff) is shown below.

::

   Tree      Clock      Sinks SRAMs       Insertion  Derated  Limit    Skew  Result
   clk_core  clk_core   11352    12   3.959-4.557      4.785   4.50   0.598  FAIL (estimate)
   clk_div2  clk_div2      25     0   4.236-4.242      4.454   5.00   0.006  pass
   clk_div4  clk_div4      19     0   3.997-4.000      4.200   5.00   0.003  pass
   ldpc_clk  port                     4.550            4.778   5.00         pass
   scan_clk  (shift)    11396         3.979-4.578                     0.598

The divider lead was gone and crossing skew fell to 0.25 ns at most, but
the latest ``clk_core`` register was 4.557 ns, over 4.5 ns. Measured tree
by tree, the trees below the first north tap came out about 0.25 ns later
than the others, and the south trees about 0.5 ns earlier than the
placement estimate that the balance step had used:

::

   gate:u_phase_clock_gates.u_parser_gate.u_cell_tap_south_1   180  3.968  3.974  3.978
   clock_net_tap_south_1                                      182  3.959  3.998  4.050
   ...
   gate:u_phase_clock_gates.u_lane_gate.u_cell_tap_north_0   2566  4.492  4.527  4.557

The trees themselves were tight (under 0.1 ns each), so the miss was the
estimate's, not the tree builder's.

4. Trim on extracted wires
==========================

``flow/clock_trim.tcl`` runs after detailed routing. It extracts the
wires, measures each tree's mean register latency at ss, and aims every
tree at the lowest latency that all trees can reach with their own delay
cells taken out. A late tree gives up delay cells, its shortest one too if
needed, and is filled again with smaller cells; an early tree gets delay
cells. The changed nets are routed again, and a second pass mends what the
cell delays mispredicted. On route_08 the first version left some cells in
place, because the resizer's buffer removal skipped them, so cells are now
taken out by joining their loads to their input nets.

.. table:: Trim results

   ======== ========== ====================================== =====================
   Run      Target     Changes                                Tree means after (ns)
   ======== ========== ====================================== =====================
   route_08 4.235 ns   10 removed, 12 added, then 1 and 2     4.11 to 4.31
   route_09 4.014 ns   8 removed, 5 added, then 3 and 1       3.91 to 4.08
   ======== ========== ====================================== =====================

Route_09 also holds the key equation change of run record lanes_01 and the
met5 straps run out to the die edges, so its trunk and taps were placed
anew.

5. Run route_09
===============

The clock report on route_09 with sign-off's parasitics passes at ss and ff
in both modes. The ss lines of functional mode are below.

::

   Tree      Clock      Sinks SRAMs       Insertion  Derated  Limit    Skew  Result
   clk_core  clk_core   11352    12   3.786-4.213      4.423   4.50   0.426  pass (estimate)
   clk_div2  clk_div2      25     0   3.871-3.872      4.066   5.00   0.002  pass
   clk_div4  clk_div4      19     0   3.912-3.917      4.112   5.00   0.005  pass
   Port      Tree      Insertion  Derated  Limit High time  Result
   ldpc_clk  clk_div2      4.165    4.373   5.00     4.988  pass
   tp_clk    clk_div4      4.239    4.451   5.00     4.882  pass

.. table:: Clock figures before and after

   ===================================== ========== ========== ========== =====
   Figure (ns, ss)                       route_06   route_07   route_09   Limit
   ===================================== ========== ========== ========== =====
   latest ``clk_core`` register          4.31       4.56       4.21       4.5
   same, with the late derate            4.53       4.79       4.42
   latest divided register               4.72       4.24       3.92       5.0
   forwarded clock pins                  not run    4.55       4.24       5.0
   skew within ``clk_core``              0.38       0.60       0.43       0.6
   skew within ``scan_clk``, shift       1.31       0.60       0.45       0.6
   crossing skew, largest magnitude      0.50       0.25       0.29       0.7
   divider flops' lead                   about 1.2  none       none
   ===================================== ========== ========== ========== =====

The skew within each domain counts the forwarded clock ports with their
registers on route_09 (0.29 ns after the latest ``clk_div2`` register for
``ldpc_clk``, 0.33 ns for ``tp_clk``). At ff the ``clk_core`` registers lie
between 1.39 and 1.54 ns and the ports at 1.52 and 1.55 ns.

6. Not checked
==============

Route_08 was judged by the trim's own extraction only, not by the clock
report. The trim measures tree means at ss, so the ff figures follow from
the same trees without being aimed.
