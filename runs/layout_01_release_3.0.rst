..
   ==========================================================================
   layout_01_release_3.0.rst : the clock redesign and the spares together
   ==========================================================================

========================================================
Runs int_01 to int_05: release 3.0's layout put together
========================================================

1. Runs
=======

The clock redesign (run record clock_04_budget) and the spare cells (run
record spares_01) were each made on the folded netlist alone. Runs int_01
to int_05 put them together in one flow, from synthesis to GDS at eight
threads, about nine minutes a run. Each run was judged by the project's
clock and exit reports at ss and ff in both modes on parasitics extracted
as sign-off extracts them (``scripts/views/extract.tcl``), by the spare
report and by sign-off's routing and slack checks of both grades.

.. table:: Runs

   ====== ================================================ ===================================
   Run    Change                                           Result
   ====== ================================================ ===================================
   int_01 both changes as made                             skew within ``clk_core`` 1.319 ns
                                                           at ss (func), 1.396 ns (shift)
   int_02 spare flops only where registers lie within      skew 0.988 ns: one tree read
          reach in the density table                       0.6 ns early by the trim
   int_03 the trim and balance read trees through every    every clock and exit report passes
          buffer and inverter kind                         at both grades
   int_04 pins set to release 2.2's abstract by centre     pin order passes, 32 south pins
                                                           5 nm taller than release 2.2's
   int_05 pins written as their shapes                     the release layout, section 4
   ====== ================================================ ===================================

2. Spare flops in empty stretches (int_01)
==========================================

On int_01 the clock report failed skew within ``clk_core`` at ss:

::

   clk_core   11517    2.438    3.757   1.319   0.60  FAIL
             latest spare_048_flop/CLK
             1 sinks lie more than 0.6 ns before the latest:
               gen_bank[2].u_sram.u_macro/clk0 (2.438)

The tree builder's own log for tap north 1 read ``Path depth 2 - 5,
Latency 326.6 - 1467.7 ps, skew 1141.1 ps``, where each tree of the clock
change alone stayed under 31 ps. 38 of the 146 spare flops lay more than
150 um from any register (up to 816 um), in the north end of the west
strip and the east ends of both channels, and hung on taps up to 1.6 mm
away, which drew the tap trees out from 11.6 to 18.4 mm of wire. A
cluster now holds a flop only where the density table has registers within
140 um of its site (``flow/spare_cells.py``): 103 of 154 clusters. On
int_02 every tree's own skew was 25 ps or less in the tree builder's log.

3. A tree the trim could not see (int_02)
=========================================

On int_02 the clock report still failed, at 0.988 ns, with 603 sinks
after 3.65 ns and the latest, ``spare_107_flop``, at 4.251 ns:

::

   tap    clock_tap_north_2                   sky130_fd_sc_hd__clkinv_16  0.230  0.018  0.248  3.367
   tree   clkbuf_1_2_0_clock_net_tap_north_2  sky130_fd_sc_hd__bufinv_16  0.417  0.003  0.421  3.788
   tree   clkbuf_3_4__f_clock_net_tap_north_2 sky130_fd_sc_hd__inv_4      0.182  0.002  0.184  3.972
   leaf   clkbuf_leaf_21_clock_net_tap_north_2 sky130_fd_sc_hd__buf_16    0.276  0.004  0.279  4.251

The tree builder had put an inverting buffer (``bufinv_16``) below tap
north 2. The balance and the trim walk a tree through buffers and
inverters by name, missed ``bufinv``, and counted the four inputs of that
level as the tree's sinks, so the trim read the tree at 3.530 ns where
its registers lay at 3.65 to 4.25 ns. The walk now follows every buffer,
inverter and delay cell of the kit, skips lockup latches and antenna
diodes, and stops the flow on any other cell in a clock tree, which it did
once on an antenna diode before diodes were added to the list.

4. Results
==========

Run int_05 is the release layout (final DEF sha256 ef879c542f79). Its
figures are given below against release 2.2's, from the project's clock
and exit reports on parasitics extracted as sign-off extracts them, at ss
in functional mode unless marked.

.. table:: Release 2.2 against run int_05 (ns)

   ============================================ =========== =========== =====
   Figure                                       Release 2.2 int_05      Limit
   ============================================ =========== =========== =====
   ``clk_core`` registers                       3.888-4.314 3.284-3.522
   latest ``clk_core``, late derate             4.530       3.698       4.5
   same, shift                                  4.547       3.692       4.5
   ``clk_div2``, ``clk_div4``, late derate      4.054,      3.439,      5.0
                                                4.224       3.456
   ``ldpc_clk``, ``tp_clk`` pins, late derate   4.356,      3.743,      5.0
                                                4.566       3.805
   skew within ``clk_core``                     0.427       0.238       0.6
   skew within ``scan_clk``, shift, with pins   0.493       0.353       0.6
   largest crossing skew                        0.319       0.221       0.7
   worst clock slew, ss and ff                  0.429,      0.349,      0.40
                                                0.184       0.170
   latest ``clk_core`` at ff, late derate       1.680       1.422       4.5
   hold at ff, ``clk_core`` to ``clk_div2``     0.207       0.233       0
   hold at ff, ``clk_core`` to ``clk_core``     0.098       0.143       0
   ============================================ =========== =========== =====

Every clock and exit report passes at ss and ff in both modes under the
constraints of both grades, and the tree builder's own skew is 70 ps or
less on every tree. The spare report passes: 154 clusters of 2,259 cells
(2.24% of the other cells), the farthest register 142.9 um from a
cluster, and 2,105 of 2,105 unused outputs with a free access point. The
farthest register from a spare flop lies 195.1 um away, since clusters in
stretches without registers hold none; the reach limit applies to the
clusters. The floorplan and scan check passes 13 of 13, the pins and pin
order equal release 2.2's, and both layout jobs of equivalence checking
prove the layout equal to the RTL.

On int_04, the layout before the pin change, the hold from ``clk_core``
to ``clk_div2`` at ff read 0.168 ns, and sign-off's routing and slack
checks with ``--record`` gave +1.129 ns of setup at 108 MHz, +0.414 ns at
120 MHz and +0.102 ns of hold, with no router violation. Those runs wrote
the sign-off record (``runs/signoff.csv``).

5. Pins
=======

The pin placer of the floorplan chose the pins from the netlist, and on
release 3.0's netlist it moved the LDPC pins on the west edge, so the pin
comparison with release 2.2's abstract failed on int_03. ``flow/pins.tcl``
now sets every pin to its shape in release 2.2's abstract
(``views/release_2.2``), after the interface constraints, and stops on a
port that the abstract lacks. The placer of the place stage then finds
every pin fixed. On int_04 the pins were placed by their centres, which
the grid snapped, so that the 32 scan pins on the south edge came out
0.49 um tall against 0.485 um and the comparison failed. On int_05 each
pin is written as its shape, and ``make pins-check`` passes.

On int_05 the layout job of equivalence checking first failed with
``REJECTED (exit 3): candidate-undriven-net``: the split of the lane gate
groups makes copies of gate copies (``u_cell_tap_north_1_1``), and the
folding of copies moved their loads onto a copy's net that was itself
folded away. Each copy is now folded into the gate at the root of its
names, and both layout jobs end in ``EQUIVALENT (exit 0)``.

6. Not checked
==============

* The trim's coarse passes still predict a delay cell from the mean of its
  master (finding C2 of the review), and the fine pass mends the rest.
* The spare sites are a lattice over every stretch of rows (finding P4),
  and the reach is judged on each layout by the spare report rather than
  guaranteed by the sites (finding P1).
