..
   ==========================================================================
   outline.rst : outline at RTL freeze from the placed area
   ==========================================================================

==========================================
Runs place_07 and place_08: final outline
==========================================

1. Cause
========

The RTL now holds one RS lane and the three phase clock gates, and
synthesizes to 73,072 cells with 11,388 registers. On the trial outline of
3,640 x 2,600 um it placed at 46% utilization (run ``place_07``), well below
the 55% that the outline is sized for at RTL freeze. The core was therefore
recomputed from that placement before the clock tree and routing.

2. Derivation
=============

Run ``place_07`` placed the new netlist on the trial outline. Its placed
area is given below.

.. table:: Placed area of run place_07

   ==================================== ============ ===========
   Item                                 Count        Area (um2)
   ==================================== ============ ===========
   standard cells after placement       80,536       763,308
   well taps                            74,350       93,027
   SRAMs                                12           3,414,462
   core                                              9,227,397
   rows (core less SRAMs and keep-outs)              5,605,711
   ==================================== ============ ===========

The taps cover 1.66% of the row area, and the SRAMs with their 10 um
keep-outs block 3,621,786 um2, which does not change with the outline. At
55% utilization a core of area A must then satisfy

::

   763,308 + 3,414,462 + 0.0166 (A - 3,621,786) = 0.55 A

which gives A = 7.72 mm2. With the die at 1.4:1 and insets of about 19 um,
the die is 3,351.0 x 2,393.6 um and the core 3,312.00 x 2,355.52 um
(7.80 mm2). The core's top edge is the nearest whole row (873 rows from the
die's south edge) at which the north SRAM row's top edge lies within
0.2 um of 0.8 um above a multiple of 6.9 um, the rule under which sky130hd
SRAM columns routed. The south row's top edge keeps 0.08 um.

The floorplan keeps its structure. The three SRAM rows stand flush with the
east core edge, and the west strip is 398.8 um wide up to the western SRAM
column. The south channel keeps 238.98 um, because the pins of B8 and the
three FIFOs face it, and the north channel takes the other 866.9 um. The
lane, eight slices and the erasure locator (0.6 mm2 of cells) fill the north
channel (2,913 x 867 um) to about 24%.

3. Result
=========

Run ``place_08`` placed the same netlist on the new outline. The table below
compares the two runs at the slow corner with ideal clocks.

.. table:: Placement before and after the outline change

   ========= ================= ========== ======== ======== ============
   Run       Die (um)          Util. (%)  WNS (ns) TNS (ns) Taps
   ========= ================= ========== ======== ======== ============
   place_07  3,640 x 2,600     46.0       -0.02    n/a      74,350
   place_08  3,351 x 2,393.6   54.4       -0.16    -1.61    55,314
   ========= ================= ========== ======== ======== ============

The worst path of ``place_08`` is within 2% of the 9.259 ns period and is
closed by the repair after the clock tree. The floorplan check passes all
13 items on ``place_08`` (utilization 54.4% against its new window of 52 to
58%), and the early sign-off run on its DEF passed lock, exceptions,
constrained, sdc and placement in both modes (SIGNOFF PARTIAL, 5 passed,
2 min 53 s).

After the clock tree and routing (run ``route_03``) the standard cells
take 796,241 um2 and the utilization is 54.9%.
