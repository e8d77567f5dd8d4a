..
   ==========================================================================
   signoff_02.rst : release runs of the sign-off command on route_09
   ==========================================================================

=============================================
Release runs of route_09
=============================================

1. Runs
=======

``make signoff`` was run twice from a fresh clone with an empty build
folder. It rebuilds the layout from the RTL (synthesis, floorplan to
routing with the clock trim, the merged GDS), writes the supply feed points
and the hand-off views, runs ``signoff run --release`` and then the
project's own checks. Both clones built the same layout: the final DEF has
the same sha256 (23a3db444f06) in both, and in the worktree run that
recorded ``runs/signoff.csv``.

.. table:: Release runs

   ==== ======== ============= ========================================== ==========
   Run  Commit   Verdict       Checks                                     Time (min)
   ==== ======== ============= ========================================== ==========
   1    60e8fc0  SIGNOFF FAIL  30 passed, faults failed, 3 not applicable 44
   2    73a05f2  SIGNOFF PASS  31 passed, 3 not applicable                42
   ==== ======== ============= ========================================== ==========

The figures of ``runs/signoff.csv`` were written by a recording run of the
checks that give them (bench, size, placement, slack, power, routing,
exceptions, sdc, constrained) on the same layout, because a release run
compares with the record and cannot write it. Both release runs found
every figure within 2% of the record.

2. Run 1
========

Every check passed except faults:

::

   ERROR faults       3 of 6 items passed, 158 s
        error ldpc_pin_off_west_edge: the command fails without the fault: [ERROR ORD-0003] build/flow/3_place.def does not exist.
        error crossing_pair_apart: the command fails without the fault: The error arose in scripts/layout_timing.tcl, line 47.
        error clock_tap_delay_cell: the command fails without the fault: The error arose in scripts/layout_timing.tcl, line 47.

The fault check runs each command on a copy of the project, first without
its fault. The copy holds no output of the sign-off run itself, so the
clock and exit reports found no parasitics, and ``make signoff`` never
wrote the placed DEF that the floorplan fault damages. The two reports'
fault commands now copy the parasitics that ``make views`` extracts, and
``make signoff`` builds the placed DEF. Each of the three was run by hand
on run 1's build, clean and with its fault:

::

   clean clock report        CLOCK REPORT PASS (4 sessions)
   delay cell at north taps  MISS insertion_clk_core insertion of clk_core through the clk_core tree is 6.810 ns
   clean exit report         EXIT REPORT PASS (4 sessions)
   crossing pair apart       MISS crossing_skew_clk_core_clk_div2 crossing skew from clk_core to clk_div2 is 0.814 ns
   clean floorplan check     13 passed, 0 failed
   pin off its side          FAIL pin_sides: ldpc_valid not on the west edge

3. Run 2
========

Every check passed, the six faults of the project's own checks included,
and the project's own checks passed after it:

::

   PASS  drc          3 of 3 items passed, 1989 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 156 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS weathervane_dmx: 31 passed; not applicable: lock, frozen, levels
   SCAN SHIFT PASS: 16 chains, 11384 flops, 3624 cycles
   CLOCK REPORT PASS: func mode at ss_100C_1v60        (and ff, and shift at ss and ff)
   EXIT REPORT PASS: func mode at ss_100C_1v60         (and ff, and shift at ss and ff)
   reset_phases                 BENCH PASS, exit 0, 0 design assertion messages

The whole ``make signoff`` took 42 minutes on 15 cores, from an empty
build folder. The clock and exit-criteria reports of this run are kept in
``runs/reports/``, and the views' checksums in the release notes.

4. Figures
==========

The main figures of route_09 are given below.

.. table:: Sign-off figures of route_09

   ============================== ================== ==========================
   Figure                         Value              Limit
   ============================== ================== ==========================
   setup slack, func, ss          +0.095 ns          >= 0
   hold slack, ss and ff          +0.446, +0.118 ns  >= 0
   setup slack, shift, ss         +15.55 ns          >= 0
   clock skew (sign-off's own)    0.427 ns
   port skew                      0.285 ns
   IR drop, VDD and VSS           0.48%, 0.46%       3%
   power on the workload          181.1 mW
   utilization                    54.8%
   router and deck DRC            0                  0
   lines and branches covered     99.86%, 98.06%     90%, 90%
   mutants caught                 26 of 30, 16 of 20 26 of 30, 14 of 20
   ============================== ================== ==========================

4.1 Worst paths
---------------

The worst setup path at ss is the Berlekamp-Massey discrepancy, from
``u_key_equation.lambda[175]`` to ``u_key_equation.delta[2]`` in the lane,
at +0.093 ns by the project's exit report. It is a GF(256) product and an
XOR tree of eight levels after clock to output (7.5 ns of data path), and
the capture register hangs on another copy of the lane gate, whose tree
reaches it 0.2 ns later than the launch's. The logic, not the wire or the
clock, limits it, as on every earlier layout.

The worst hold path at ff is a scan hop from ``gen_fifo[0].u_fifo.wr_ready``
to the scan input of ``u_parser.unit_length[11][9]``, at +0.118 ns. It has
no logic, and the capture register hangs on the parser's gate tree, 0.17 ns
after the launch's tap tree, so hold repair's delay on the hop limits it.
At ss the same hop holds +0.446 ns. The worst setup path at ff keeps
3.10 ns, and no path between two different clocks is the worst at either
corner (``runs/reports/``).

5. Not checked
==============

The lock check reads the locked folder beside the project, which the
clones did not have, so it was not applicable in both release runs. It
passes in the working checkout and in CI. Paths through the SRAMs, their
power and therefore the IR drop rest on the SRAMs' typical-only view.
