..
   ==========================================================================
   place_03_wire_rc.rst : wire estimates before routing, fences kept
   ==========================================================================

======================================
Runs place_05 and place_06: wire model
======================================

1. Cause
========

The RTL had changed again, to 73,129 cells with one RS lane. On it run
``place_05`` (fences, synchronizer and its gate in the middle) missed by
1.36 ns on the reset release into the clock phase counter. The path was a
string of slew buffers about 0.28 ns apart:

::

   load_slew10437/X (sky130_fd_sc_hd__buf_2)    0.33    4.00
   load_slew10474/X (sky130_fd_sc_hd__buf_12)   0.28    4.28
   ...
   -1.36   slack (VIOLATED)

The kit's estimate prices every signal wire as met1 (0.89 ohm/um). Nets
of several millimetres are routed on met3 and above, so that estimate is
far too slow for them, and the resizer strings slew buffers along them.

2. Fix
======

``flow/wire_rc.tcl`` keeps the kit's layer values and prices signal wires
as the mean of met2 and met3. Run ``place_06`` used it on the same
netlist.

The table below gives both runs and a run without fences (``place_06n``),
on the 73,129-cell netlist, at the slow corner with ideal clocks.

.. table:: Placement on the 73,129-cell netlist

   ========== ============================ ======== ======== =============
   Run        Setting                      WNS (ns) TNS (ns) Wire (m, GP)
   ========== ============================ ======== ======== =============
   place_05   fences, met1 estimate        -1.36    -10.67   4.50
   place_06   fences, met2 and met3        -0.13    -0.13    4.52
   place_06n  no fences, met2 and met3     0.00     0.00     3.73
   ========== ============================ ======== ======== =============

The fences cost 21% of wire length and 0.13 ns. They are kept, because
they hold the plan's floorplan: each slice beside its SRAM's data pins for
the half-cycle read path and the 27.6 fF load limit of ``dout0``, and each
port beside its pins and its clock divider. The worst path of
``place_06`` is again the Berlekamp-Massey discrepancy
(``u_key_equation.lambda[483]`` to ``delta[4]``).

The estimate is a choice made before routing. Run place_06's figures rest
on it, and only extraction after routing can confirm them.

3. State of the placed design
=============================

The floorplan check passes all 13 items on ``place_06`` (utilization
46.3%, 16 chains of 710 flops covering 11,360 scan flops, 2 lockup
latches). The early sign-off run on its DEF passed lock, constrained,
exceptions, sdc and placement in both modes.

The utilization is below the 55% of the plan because the RTL is now far
smaller than the trial outline assumed. The outline is to be recomputed
at RTL freeze.

4. Channel heights
==================

The core is 2,562.24 um high and holds three SRAM rows of 416.54 um, which
leaves 1,312.62 um for the two channels. Each channel loses 10 um of rows
to the keep-out at either SRAM edge. The channels are 2,913 um long (four
SRAMs and three gaps). The south channel was set to 238.98 um, a whole
number of rows that keeps the middle row's top edge 0.8 um above the
6.9 um grid, and the north channel takes the other 1,073.64 um.

The table below gives the cell area that each channel holds, from the
placed DEF of runs place_01 (two lanes) and place_06 (one lane).

.. table:: Channel contents and cell density

   ========= ======================================== =========== =========== ========
   Channel   Units                                    place_01    place_06    Height
   ========= ======================================== =========== =========== ========
   north     lanes, slices B0 to B7, erasure, sched.  1.203 mm2   0.597 mm2   1,073.64
   south     slice B8, parser, FIFO control, port     0.098 mm2   0.093 mm2   238.98
   ========= ======================================== =========== =========== ========

With two lanes the north channel is filled to 39% and the south one to
15%. With one lane the north channel falls to 19%. The south channel is
kept at about 240 um, and not sized to its cells alone, because the pins
of B8 and the three FIFOs face it and the slice of B8 reaches the lanes
through it.
