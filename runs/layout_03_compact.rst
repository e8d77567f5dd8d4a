..
   ==========================================================================
   layout_03_compact.rst : routed layouts of the compact derivative
   ==========================================================================

=========================================================
Runs compact_01 and compact_02: the derivative is routed
=========================================================

1. Runs
=======

Both runs built the floorplan of run record outline_compact after the
fresh review's fixes (design review, findings L1 to L4) with
``make gds LAYOUT=compact`` at eight layout threads, from the product's
netlist. Run compact_01 was built at commit 6d5eacb (final DEF sha256
7aee8b667e3e) and compact_02 at commit 8ffe153 (fdcf964c08ee). They
differ only in the spare lattice. The project's checks ran on each with
the views' extraction (the kit's max rules at ss and min rules at ff), and
the router's checks and slack of both grades with ``make route-check``.

2. Cause and fix
================

On compact_01 every check passed but the spare report.

::

   MISS spare_reach u_parser.credit\[17\]$_DFFE_PN1P_ lies 182.6 um from the nearest cluster, over 150 um

The register stood at (887.8, 930.2) um, in the rows of the first gap of
the middle SRAM row. That gap is 80.26 um wide and keeps 60 um of rows, and
the repair after placement had put a register there. The spare table,
made from the previous placement, held no register in that gap, and the
lattice reaches a gap's rows only where the table held one, as on the
product. The derivative's lattice now reaches the rows of every gap
(``flow/spare_sites.py``), which the product's does not need and does not
change (its netlist and sites were compared file by file). On compact_02
the farthest register lies 141.4 um from a cluster.

3. Figures
==========

The two runs and release 3.1's layout are compared below. Slack is
sign-off's slack check (``make route-check``), and the clock figures come
from the clock report at ss in functional mode.

.. table:: Routed layouts

   ============================== ============ ============ ===============
   Figure                         compact_01   compact_02   gate_02
                                                            (release 3.1)
   ============================== ============ ============ ===============
   overflow at global routing,    448 / 452    646 / 617    765 / 136
   first / last
   router violations              0            0            0
   setup at ss, 108 / 120 MHz     +0.981 /     +1.271 /     +1.096 /
   (ns)                           +0.082       +0.373       +0.289
   hold at ff (ns)                +0.106       +0.061       +0.095
   latest ``clk_core`` register   3.462 /      3.595 /      3.632 /
   (ns, without / with derate)    3.635        3.775        3.814
   skew within ``clk_core`` (ns)  0.177        0.249        0.316
   crossing skew, worst (ns)      0.137        0.166        0.112
   clock pin slew, ss (ns)        0.397        0.344        0.367
   spare reach (um)               182.6 (miss) 141.4        142.8
   wire length (m)                4.97         5.02         n/a
   ============================== ============ ============ ===============

On compact_01 the 120 MHz setup slack was +0.082 ns, on the transport
port's byte counter (``remaining[0]`` to ``remaining[11]``), a path of
seven cells within its own fence. On compact_02 no ``clk_core`` path at
120 MHz keeps less than +0.373 ns. The worst clock pin slew of
compact_01, 0.397 ns at the ``tp_clk`` output buffer, is 0.317 ns on
compact_02.

4. Clock budget
===============

``make clock-budget LAYOUT=compact`` traced the latest ``clk_core``
register of compact_02 at ss (a spare flop on the tree of north tap 2),
stage by stage, against the specification's budget of section 7.

.. table:: Clock budget of compact_02 at ss, func mode (ns)

   ====== ======== ====== =====================================================
   Stage  Measured Budget Note
   ====== ======== ====== =====================================================
   mux    0.462    0.400  with 0.061 ns of the port's wire
   trunk  1.465    2.100  five ``clkinv_16`` stages, 719 to 1,102 um each
   pad    0.767    n/a    one ``clkdlybuf4s25_2`` that the balance put ahead
                          of the tap
   tap    0.310    n/a
   tree   0.326    1.000
   leaf   0.265    n/a
   total  3.595    4.000  3.775 ns with the late derate
   ====== ======== ====== =====================================================

The trunk reaches the far north tap in 1.93 ns against 2.1 ns in the
budget, and the tree below it was padded by 0.77 ns to meet the latest
trees, those below the gate copies. The fourth north tap holds every tree
below a gate near 1 ns, and the aim after the tree fell from 3.998 ns
(three taps, finding L2) to 3.667 ns.

5. Hold at ff
=============

``scripts/hold_trace.tcl`` read compact_02 at ff in functional mode. As on
release 3.1 (run record hold_02_clock_core_ff), the worst hold is a scan
chain step from a gated queue register of a bank slice into an ungated
register of the same slice on the tree of the tap that the gate copies
leave with few registers. Here that tree is north tap 1 (66 registers), the
latest branch at 1.437 ns (late mean) against 1.29 to 1.41 ns for every
other branch.

::

   1     1.202   0.214   1.435  -0.079  -0.066   0.062   0.061  gen_bank[1].u_slice.tail[78]/Q -> gen_bank[1].u_slice.pending_tag[1]/SCD

The worst functional data input keeps 0.164 ns. The crossing holds at ff
are 0.298 ns from ``clk_core`` to ``clk_div2`` (0.244 ns on release 3.1)
and 0.318 ns back (0.271 ns), and every pair keeps 0.22 ns or more (exit
reports). No fix was tried, for the same two reasons
as on release 3.1: a delay cell ahead of the tap that meets slew and lands
nearer the target, or chains that keep a gated group's registers apart
from the ungated ones of their slice.

6. Not run
==========

Sign-off's own extraction, DRC, LVS, antenna, IR and power on these runs
were left to the release runs (run record signoff_08). The figures of
paths through the SRAMs rest on their typical-only view and are
estimates.
