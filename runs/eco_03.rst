..
   ==========================================================================
   eco_03.rst : metal-only ECO of the k code on release 2.1's spares
   ==========================================================================

===================================================
Run eco_03: k code in the status unit, metal only
===================================================

1. Run
======

Release 2.2 puts the k code of the frame's latched descriptor into bits
3:2 of status byte 3 (interface datasheet, section 8.4). The change is made
in the interconnect of release 2.1's ECO layout alone: spare cells are
connected where they stand, and no cell, tap, tie or fill cell is added,
removed, moved or resized. Release 2.1's patches, stage and configurations
are unchanged, and make rebuilt its ECO layout with the final DEF checksum
f8e437b82d3f, which the stage checks before it starts. The RTL change is
``eco/k_code_rtl.patch``, applied with the other release 2.2 patches on top
of release 2.1's to a copy, and synthesized by the same script and
constraints.

The stage runs in four sub-stages, each redone only when the content of
its inputs changes. The times are those of ``make metal-layout`` on 8
threads.

.. table:: Metal stage sub-stages

   ============= =============================================================== ========
   Sub-stage     Result                                                          Time (s)
   ============= =============================================================== ========
   m1 mapping    2 changed endpoints, one select and the k code registers found    45
                 among existing nets, 9 spares chosen by pin access and distance
   m2 routing    9 spares connected, 18 nets rerouted on met1 to met3, 0 router     7
                 violations, 0 antenna violations, every other wire kept
   m3 timing     parasitics extracted from the new DEF at ss and ff, changed       55
                 paths checked in func and shift under the 120 MHz constraints
   m4 GDS        merged GDS of ``6_metal.def``, pins copied to metal               24
   ============= =============================================================== ========

The DEF of two runs of the stage from the same inputs was identical.

2. Mapping
==========

``flow/metal_map.py`` compares the synthesized netlists of releases 2.1 and
2.2 by function, as release 2.1's stage did: each register input, macro
input and output port is evaluated over 8,192 random patterns of the
registers, ports and macro outputs that feed it. Two endpoints changed, the
``fifo_wr_data`` bits that carry status byte 3 bits 3:2 in the first status
word::

   changed u_parser.fifo_wr_data[26]$_DFFE_PN0P_/D            differs in 94 patterns
   changed u_parser.fifo_wr_data[27]$_DFFE_PN0P_/D            differs in 100 patterns

The start layout's nets are evaluated over the same patterns, and the new
function of each endpoint is sought as a multiplexer of existing functions
that keeps the old one where its select is low. Of the 91,053 distinct
functions on nets with nothing above met3, exactly one pair serves each
endpoint: the data are the parser's k code registers
``u_parser.frame_kcode[1:0]``, and the select is ``u_parser._02962_``, the
load of the first status word (state STATUS_FIRST with ``out_ready``),
which both endpoints share. Since the old functions are low wherever the
select is high, an AND2 and an OR2, or an AOI21 and an inverter, serve as
well as a MUX2, and each form was placed on the nearest free spares.

.. table:: Forms of each endpoint and their farthest spare

   ===================== ========= ============================== ==========
   Endpoint              Form      Spares                         Farthest
   ===================== ========= ============================== ==========
   ``fifo_wr_data[26]``  mux2      spare_087_mux2                 21.8 um
   ``fifo_wr_data[26]``  and-or    spare_087_and2, spare_087_or2  25.0 um
   ``fifo_wr_data[27]``  mux2      spare_043_mux2                 94.6 um
   ``fifo_wr_data[27]``  and-or    spare_087_and2, spare_087_or2  28.2 um
   ===================== ========= ============================== ==========

A form of one more cell is taken only where it stands 15 um nearer, so bit
26 takes cluster 087's MUX2 and bit 27 the AND2 and OR2 of the same
cluster, 22 to 28 um from both flops. The k code registers stand about
400 um west of them, so each reaches the cluster through spare buffers:
the first beside the register, so that the register's own loads keep their
short wire, and one more about every 180 um. Bit 0 takes the buffers of
clusters 088, 086 and 087; bit 1, whose nearest buffer is taken, takes the
two inverters of cluster 088 in series and the buffer of cluster 043.

.. table:: Connections made

   =================== ============== ============================== ===============================
   Spare               Cell           Inputs                         Output
   =================== ============== ============================== ===============================
   spare_088_inv_0     inv_1          ``u_parser.frame_kcode[1]``    metal_spare_088_inv_0
   spare_088_inv_1     inv_1          metal_spare_088_inv_0          metal_spare_088_inv_1
   spare_043_buf       buf_1          metal_spare_088_inv_1          metal_spare_043_buf
   spare_088_buf       buf_1          ``u_parser.frame_kcode[0]``    metal_spare_088_buf
   spare_086_buf       buf_1          metal_spare_088_buf            metal_spare_086_buf
   spare_087_buf       buf_1          metal_spare_086_buf            metal_spare_087_buf
   spare_087_mux2      mux2_1         A0 ``u_parser._04710_``,       ``fifo_wr_data[26]`` D
                                      A1 metal_spare_087_buf,
                                      S ``u_parser._02962_``
   spare_087_and2      and2_0         ``u_parser._02962_``,          metal_spare_087_and2
                                      metal_spare_043_buf
   spare_087_or2       or2_0          ``u_parser._04711_``,          ``fifo_wr_data[27]`` D
                                      metal_spare_087_and2
   =================== ============== ============================== ===============================

The flops' D pins leave their old nets ``u_parser._04710_`` and
``_04711_``, which now feed the MUX2 and the OR2, so no start gate is left
without loads. Each used spare leaves its cluster's tie net and loses
dont_touch. Every connection is logged in
``build/metal/flow/metal_changes.log`` and ``m2_route.log``.

3. Layers of the touched nets
=============================

A rerouted net loses all of its wires, so the release 2.1 layers of every
net that the change touches were listed before mapping, and only nets with
nothing above met3 were taken as sources. Release 2.1 routed none of the
touched nets above met3. After routing, ``flow/metal_layers.py`` reads both
DEFs and fails if a rerouted net has a wire or via on via3 or above.

.. table:: Layers of the rerouted nets (``m2_layers.rpt``)

   ================================ ==================================== ====================================
   Net                              Release 2.1                          Release 2.2
   ================================ ==================================== ====================================
   ``u_parser.frame_kcode[0]``      li1 mcon met1 via met2               li1 mcon met1 via met2
   ``u_parser.frame_kcode[1]``      li1 to met3                          li1 to met3
   ``u_parser._02962_``             li1 to met3                          li1 to met3
   ``u_parser._04710_``             li1 mcon met1 via met2               li1 mcon met1 via met2
   ``u_parser._04711_``             li1 mcon met1 via met2               li1 mcon met1 via met2
   tie nets of 043, 086, 087, 088   li1 to met2 or met3                  the same layers
   nine new nets                    none                                 li1 to met3 at most
   ================================ ==================================== ====================================

4. Pin access
=============

No spare output had a net in release 2.1, so other nets' met1 could cross
it freely. Before any spare is assigned, ``metal_map.py`` reads the met1
and met2 shapes around every spare output in the 2.1 DEF (wires, vias and
the supply rails) and looks for an li1-to-met1 via on a met1 track inside
the pin whose met1 pad keeps spacing to every other net's met1, and that
can leave on met2 through a via or on met1 to either side. Candidates are
ranked by access first and distance second, and a spare without a free
access point is passed over and listed.

.. table:: Spare outputs with a free access point

   ======= ===== ===========
   Kind    Cells With access
   ======= ===== ===========
   inv       288         135
   aoi21     144         143
   or2       144         143
   others  1,296       1,296
   ======= ===== ===========

Of 1,872 spare outputs, 155 have no free access point, 153 of them
inverters. No
candidate nearer than the chosen ones was passed over, and no cluster tie
net reached above met3. The router then connected every pin without a
violation, so no blocking net had to be moved.

5. Routing
==========

``flow/metal_route.tcl`` holds every other wire as fixed metal and every
cell locked, takes the wires of the 18 touched nets away, and routes them
with the global router in incremental mode and the detailed router on met1
to met3, with antennas cured by metal bridges alone::

   nets to route: 18 (18 touched)
   antenna violations: 0
   router violations: 0
   wires kept: 102667 of 102667 nets unchanged
   start gates left without loads: none

No cell moved, was resized or was added, and fill stayed as it was. The
rerouted nets are the 18 of the change: the two flops' old and new D nets
(4), the select (1), the two k code nets (2), the AND-OR's inner net (1),
the six buffer nets (6) and the four clusters' tie nets (4). The sign-off
goal bounds nets_rerouted at 20, which leaves room for two blocking nets
moved on met1 to met3.

6. Timing
=========

Each corner was extracted from the new DEF by the views' extraction script,
which gives sign-off's parasitics, and the paths through the 18 nets were
timed in func and shift at ss and ff under the 120 MHz constraints.

.. table:: Worst slack through the changed nets, 120 MHz (``m3_timing.log``)

   =================== ============== ============= ================ ===============
   Scene               Setup, changed Setup, design Hold, changed    Hold, design
   =================== ============== ============= ================ ===============
   func ss_100C_1v60   +0.674 ns      +0.450 ns     +0.877 ns        +0.427 ns
   func ff_n40C_1v95   +5.839 ns      +2.721 ns     +0.232 ns        +0.098 ns
   shift ss_100C_1v60  +31.391 ns     +15.712 ns    +0.877 ns        +0.427 ns
   shift ff_n40C_1v95  +36.556 ns     +17.608 ns    +0.232 ns        +0.098 ns
   =================== ============== ============= ================ ===============

The design's slack equals release 2.1's, and no slew, capacitance or fanout
limit is violated anywhere. The worst slew on a changed net is 1.017 ns,
on the first buffer of bit 0, against the limit of 1.5 ns.

7. Attempts
===========

The mapping reached its form in four runs, judged at m3. Each change was
made in the mapping rules, not by hand.

.. table:: Mapping attempts, 120 MHz, ss

   ===== ============================================================= ========== ================
   Run   Mapping                                                       WNS        Limit misses
   ===== ============================================================= ========== ================
   1     a MUX2 per bit (the second 94.6 um away), the nearest net of  -0.075 ns  17 slew, 1 cap
         each function: a k code copy with 17 loads, driven by an
         inv_1
   2     the AND-OR for bit 27, the registers' own outputs             +0.224 ns  7
         (``frame_kcode[1]`` driving 456 um)
   3     one spare buffer beside each register                         +0.450 ns  2 slew, 1 cap
   4     a spare buffer about every 180 um                             +0.450 ns  none
   ===== ============================================================= ========== ================

In run 1 the long wire to the far spare loaded a copy of the k code that
also feeds the payload size, so setup of ``payload_blocks`` fell. A buffer
beside the register isolates the register's loads, and a second and third
buffer keep each buf_1 within its load.

8. Mask list
============

``make mask-list`` compares every layer and datatype of the flattened GDS
of release 2.1's ECO layout and of the metal layout in 200 um tiles, and
the texts by count and digest, with the layer names of the kit's layer map
(``scripts/mask_list.py``). The front end must not change, nor may via3,
met4, via4 and met5, and mcon and met1 must be on the list. Layer 14/0,
which holds the soft placement blockages between the SRAMs as the DEF
streams them and which the map does not name, is compared as a non-mask
layer and must not change either. Each comparison takes about six minutes
on 4 threads.

.. table:: Mask comparisons

   ============================================ ============================================
   Comparison                                   Verdict
   ============================================ ============================================
   release 2.1 against the metal layout         PASS: mcon, met1, met2, met3, via, via2
   a copy with one spare moved by 5 um          FAIL: 15 front-end layers differ
   release 2.1 against itself, mcon and met1    FAIL: required masks unchanged
   required
   a copy of release 2.1 with one met4 square   FAIL: kept masks differ: met4
   ``route_11`` against release 2.1             FAIL: front-end layers differ
   ============================================ ============================================

The copy with a moved spare is made by ``tests/faults/gds_fault.py`` and is
a fault of both metal configurations. The met4 square was added by a
scratch script to a copy of release 2.1's GDS, in an empty corner of the
die, since a square drawn over an existing strap leaves the mask as it is
and the comparison rightly passes it.

9. Not covered here
===================

The stage's own timing uses its own extraction and STA and is not the
sign-off judgement, which comes from the release runs of run record
signoff_05. The pin access check is geometric and reads only met1 and met2
around the outputs, and the router's result is what shows that the chosen
pins were reachable.
