..
   ==========================================================================
   release_3.0.rst : release notes of Weathervane-DMX 3.0
   ==========================================================================

=================================
Weathervane-DMX 3.0 release notes
=================================

1. Release
==========

Release 3.0 of Weathervane-DMX is an all-layer revision of release 2.2:
the same block with release 2.2's function, laid out again on every layer,
with the clock margin restored and the spare cells designed in. The
outline (3,351.0 x 2,393.6 um), the macro placement, the power grid, the
pins and the pin order are release 2.2's, so that chip integration sees
the same abstract. Both grades judge the one layout:
``signoff/weathervane_dmx.toml`` under the 108 MHz limits and
``signoff/weathervane_dmx_120.toml`` under the 120 MHz limits.

The release layout is run int_05 of commit c87e406, with a final DEF of
sha256 ef879c542f79. ``make signoff`` from a clean clone with an empty
build folder and the locked folder beside it rebuilt that layout and its
views, and both release runs ended in SIGNOFF PASS (32 checks passed each,
frozen and levels not applicable), with the lock compared and every
configured fault caught. The project's own checks then passed on the same
layout at both grades: the scan shift simulation through all 16 chains,
the clock and exit reports at ss and ff in both modes, the four-state
run, the floorplan and scan check, the pin comparison with release 2.2
and the spare report (run record signoff_06). The faults' configuration
was mended once between the first release run and the passing ones, and
the spare report added to the list of project checks, as the run record
says.

Releases 2.2 and earlier are rebuilt at their commits and stand on their
release records. A sign-off run at those commits compares the lock of
today, whose case data are release 2.2's patched cases, and fails its lock
check on the case data, and at release 1.0 also on the 120 MHz limits
file.

2. Function
===========

Release 2.2's function, kept until now as release 2.1's and 2.2's patches
on top of release 2.0's sources, is folded into ``rtl/``, the reference
model, the specification, the datasheet and the cases, each of which holds
its release 2.2 content byte for byte. The netlist synthesized from the
folded RTL equals that of release 2.2's patched RTL, and equivalence
checking proves the folded RTL equal to it (run record verification_06).
The unit testbenches and their frame model check the new-setup bit and
the k code, and the two configured k code faults patch ``rtl/parser.sv``.
No function changes. The function checks give release 2.2's figures:
twelve of twelve testbench runs, 99.86% of lines and 98.24% of branches,
26 of 30 and 17 of 20 mutants with the same seven survivors, none of them
in the status word.

3. Layout
=========

The clock distribution was traced stage by stage on release 2.2's
sign-off parasitics (run record clock_04_budget). The trunk took 2.20 ns
on 4.44 mm against a budget of 2.1 ns, and a delay cell that the trim had
set on the router's extraction added 0.29 ns. The north trunk and spines
are now ``clkinv_16`` cells, gate groups of more than 1,000 registers are
split, the balance estimates wires with the kit's rules, and the trim
extracts the routed layout as sign-off does. The latest ``clk_core``
register moved from 4.31 to 3.54 ns at ss.

The spare cells are part of the synthesized netlist, kept through every
repair, and placed at their sites before global placement: 154 clusters of
the kinds of release 2.1's, 2,259 cells (2.2% of the other cells), 103 of
them flops on ``clk_core`` balanced by the tree builder. Each unused spare
output keeps a free access point, held by a met1 keep-out through detailed
routing (the specification's section 10.4, run records spares_01 and
layout_01_release_3.0).

4. Figures
==========

The table below compares release 2.2's figures with release 3.0's, from
each release's runs of ``make signoff``: slack, IR drop, power, cells and
utilization from the sign-off command, and the clock figures from the
project's clock and exit reports on the release runs' parasitics.

.. table:: Release 2.2 against release 3.0

   ================================= =============== =============== ============
   Figure                            Release 2.2     Release 3.0     Limit
   ================================= =============== =============== ============
   setup slack, 108 MHz, ss          +1.245 ns       +1.154 ns       >= 0
   setup slack, 120 MHz, ss          +0.450 ns       +0.304 ns       >= 0
   hold slack, ff                    +0.098 ns       +0.143 ns       >= 0
   hold at ff, ``clk_core`` to       0.207 ns        0.233 ns        >= 0
   ``clk_div2``
   latest ``clk_core``, ss, without  4.314 ns        3.522 ns
   derate
   latest ``clk_core``, ss, derated, 4.530, 4.547 ns 3.698, 3.692 ns 4.5 ns
   func and shift
   forwarded pins, ss, derated       4.566 ns        3.805 ns        5.0 ns
   skew within ``clk_core``, ss      0.427 ns        0.238 ns        0.6 ns
   skew within ``scan_clk``, shift   0.493 ns        0.353 ns        0.6 ns
   crossing skew                     0.319 ns        0.221 ns        0.7 ns
   static IR drop, 108 and 120 MHz   0.48%, 0.53%    0.48%, 0.53%    3%
   power on the workload, 108 and    180.4, 200.5 mW 183.2, 203.6 mW
   120 MHz
   synthesized cells                 92,489          94,748 (2,259   about 88,000
                                                     spares)
   utilization                       56.7%           56.7%           55%
   spare reach                       189.7 um        142.9 um        150 um
   spare outputs with a free access  1,717 of 1,872  2,105 of 2,105  every output
   point
   ================================= =============== =============== ============

5. Open items
=============

The pending list is empty. The items below are known weaknesses.

* The hold from ``clk_core`` to ``clk_div2`` at ff read 0.168 ns on
  run int_04 and 0.233 ns on the release layout. The spread between two
  layouts of the same design was not traced.
* The spare sites are a lattice over every stretch of rows, and the reach
  is judged on the layout rather than guaranteed by the sites (findings P1
  and P4 of the review).
* The trim's coarse passes predict a delay cell from the mean of its
  master (finding C2), and the fine pass mends the rest.
* SRAM timing and power rest on a typical-only view and are estimates.
