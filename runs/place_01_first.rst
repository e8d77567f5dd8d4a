..
   ==========================================================================
   place_01_first.rst : first synthesis and placement of the RTL
   ==========================================================================

=====================================
Run place_01: first synthesis and placement
=====================================

1. What was run
===============

The layout flow was first brought up on a stand-in netlist with the top's
ports, the twelve SRAMs under their real instance names, the clock muxes
and dividers, and about 4,400 filler flops (run ``stub_01``). Floorplan,
macro and pin placement, power grid, scan swap, placement, scan stitching,
the DEF export, the picture, the floorplan check and the early sign-off
run all completed on it. The early run passed lock, constrained,
exceptions, sdc and placement in both modes.

Run ``place_01`` then took the first complete RTL through synthesis and
placement, with scan flops and stitched chains, at the trial outline of
3,640 x 2,600 um. The SRAM rows, pins and power grid were as planned. No
fences were set, so the placer chose every unit's place.

2. Cells per unit
=================

The first synthesis gave 146,780 cells with two RS lanes, against the
88,000 planned. The counts by unit are listed below.

.. table:: Cells per unit, first synthesis (two lanes)

   ================== ========= ======================================
   Unit               Cells     Note
   ================== ========= ======================================
   ``rs_lane`` x 2    116,357   58,200 each, against 39,000 planned
   ``rs_erasure``     10,216
   ``bank_slice`` x 9 10,218    1,135 each
   ``parser``         6,177
   ``deinterleaver``  1,290
   ``unit_fifo`` x 3  884
   ``rs_scheduler``   604
   ``config_regs``    405
   ``transport_port`` 407
   ``ldpc_port``      74
   ``clock_reset``    15
   top level          133       ties and the SRAM port inverters
   total              146,780   18,671 registers
   ================== ========= ======================================

Synthesis inferred no clock gate. A 16-bit register with an enable, run
alone, got one gate with a clock buffer in its clock path and none with
the kit's mux2_4 there, as the clock_mux wrapper puts it in front of every
register of the block. This is still open (tools/README.rst).

3. Placement
============

The placed design met the placement target. Timing is at the slow corner
with ideal clocks, scan flops, 5% OCV and the setup uncertainty.

::

   wns max -0.27
   tns max -1.52
   Design area 4913393 um^2 53% utilization.
   Startpoint: gen_lane[1].u_rs_lane.u_key_equation.lambda[295]$_DFFE_PP_
   Endpoint: gen_lane[1].u_rs_lane.u_key_equation.delta[3]$_DFFE_PP_

The worst path is the Berlekamp-Massey discrepancy, a GF(256) product
and an XOR tree of 15 levels, which is logic and not wire.

The picture showed the plan's floorplan broken: every bank slice sat
between the two lanes in the middle of the north channel, up to 1.2 mm
from its SRAM's pins, the LDPC port registers stood 2 mm from their pins,
and one lane filled the west strip. That led to the fences of run
``place_02``.
