..
   ==========================================================================
   integration.rst : chip integration notes for Weathervane-DMX
   ==========================================================================

==================================
Weathervane-DMX integration notes
==================================

1. Block
========

Weathervane-DMX is one hard block per chip, built for sky130hd as a single
flat level named ``weathervane_dmx``. It takes the byte stream of the LDPC
decoder on its west edge and sends transport units to the host interface on
its east edge. Its behaviour at the ports is defined in the Weathervane-DMX
interface datasheet, and its design in the Weathervane-DMX design
specification.

Release 3.1 has two speed grades on one RTL, one netlist and one layout,
which is closed at 120 MHz. The chip chooses a grade by the frequency of
``clk_core`` and integrates the block with that grade's files, which are
given below. Scan shift runs at 25 MHz in both grades and has one
constraint file.

.. table:: Files of each speed grade

   ==================== ========================================== ==========================================
   File                 108 MHz grade                              120 MHz grade
   ==================== ========================================== ==========================================
   sign-off             ``signoff/weathervane_dmx.toml``           ``signoff/weathervane_dmx_120.toml``
   configuration
   limits               ``signoff/weathervane_dmx.limits.toml``    ``signoff/weathervane_dmx_120.limits.toml``
   functional           ``constraints/func.sdc``                   ``constraints/func_120.sdc``
   constraints
   shift constraints    ``constraints/shift.sdc``                  ``constraints/shift.sdc``
   hand-off             ``views/weathervane_dmx_func.sdc``,        ``views/weathervane_dmx_func_120.sdc``,
   constraints          ``views/weathervane_dmx_shift.sdc``        ``views/weathervane_dmx_shift.sdc``
   ==================== ========================================== ==========================================

The hand-off constraints are those of the ``constraints/`` files with every
value resolved on the final layout (section 8). The main figures of
release 3.1 are given below, from the recording runs of the sign-off
command with ``--record`` on the release layout gate_02 itself. Release
3.1 keeps the die, core, macro placement, power grid and pins of release
3.0, which are release 2.2's.

.. table:: Block figures, release 3.1 (run gate_02)

   ======================== ===========================================
   Item                     Value
   ======================== ===========================================
   die                      3,351.0 x 2,393.6 um (1.4:1), 8.02 mm2
   core                     3,312.00 x 2,355.52 um, 7.80 mm2
   utilization              56.8% of the core after routing
   cells                    94,611 standard cells after synthesis, of
                            them 2,259 spare cells, 104,285 after
                            routing, and twelve 512 x 32 SRAMs
   standard cell area       945,194 um2 after routing
   RS lanes                 1
   routing layers           met1 to met5, power on met4 and met5
   corners                  ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   power at 108 MHz         127.5 mW on the workload at tt_025C_1v80,
                            of it 29.8 mW in the standard cells
                            (estimate, the SRAMs' view is typical only)
   power at 120 MHz         141.7 mW on the workload at tt_025C_1v80,
                            of it 33.1 mW in the standard cells
                            (estimate)
   ======================== ===========================================

The outline was recomputed at RTL freeze from the placed area of run
place_07, at 55% utilization.

2. Pins
=======

2.1 Sides
---------

Every pin lies on the south, west or east edge. The north edge has no
signal pins, because the north row of SRAMs stands against it. The groups
are given below, with distances along the edge from the southwest corner
(south and west edges) or from the south end of the east edge.

.. table:: Pin groups

   ================== ====== ======================================== ===== ============
   Group              Edge   Span                                     Pins  Clock
   ================== ====== ======================================== ===== ============
   clock and reset    west   20 to 80 um                              5     ``clk_core``
   scan               south  30 to 400 um                             32    ``clk_core``
   LDPC port          west   600 to 800 um                            14    ``ldpc_clk``
   transport port     east   456 to 655 um, the south channel less    20    ``tp_clk``
                             20 um at each SRAM row
   ================== ====== ======================================== ===== ============

Pins on the west and east edges are on met3, and pins on the south edge on
met2. Each forwarded clock leaves from a leaf of its gated clock tree
beside its port registers.

2.2 Pin order
-------------

The written pin order below is generated from the final layout by
``make views``, so it cannot drift from the layout. Each span of section
2.1 is the region that the pin script may use, and the pins of a group lie
within it.

.. include:: ../views/pin_order.rst

3. Port timing
==============

Port budgets count from the forwarded clock at its pin, as listed below.
They are the LDPC decoder's and the host's own timing at the pins, so they
are the same in both speed grades and do not shrink with the clock. Every
port is assumed to be driven by ``sky130_fd_sc_hd__buf_4`` and loaded with
10 fF.

.. table:: Port budgets

   ====================================== ============ ========== ===========
   Ports                                  Clock        Direction  Delay (ns)
   ====================================== ============ ========== ===========
   ``ldpc_data``, ``ldpc_valid``,         ``ldpc_clk`` input      min 1.0,
   ``ldpc_erasure``, ``ldpc_block_end``,                          max 8.5
   ``ldpc_ptype``
   ``ldpc_ready``                         ``ldpc_clk`` output     min 0,
                                                                  max 8.5
   ``tp_data``, ``tp_valid``,             ``tp_clk``   output     min 0,
   ``tp_start``, ``tp_type``,                                     max 15
   ``tp_service``
   ``tp_ready``                           ``tp_clk``   input      min 0,
                                                                  max 15
   scan and every other port              ``clk_core`` both       0 to 30% of
                                                                  the period
   ====================================== ============ ========== ===========

30% of the ``clk_core`` period is 2.778 ns at 108 MHz and 2.500 ns at
120 MHz. In shift mode every port, the data ports included, is held to 30%
of the 40 ns period of ``scan_clk``, in both grades.

4. Clocks and reset
===================

4.1 Clocks
----------

The chip provides two clocks at the southwest corner, and the block
provides two forwarded clocks, as listed below for each speed grade.

.. table:: Clocks at the pins

   ============ ========= ======= ======= =====================================
   Pin          Direction 108 MHz 120 MHz Use
                          grade   grade
   ============ ========= ======= ======= =====================================
   ``clk_core`` in        108 MHz 120 MHz every function, from the chip clock
                                          generator
   ``scan_clk`` in        25 MHz  25 MHz  scan shift, asynchronous to the rest
   ``ldpc_clk`` out       54 MHz  60 MHz  clock of the LDPC port, for the LDPC
                                          decoder
   ``tp_clk``   out       27 MHz  30 MHz  clock of the transport port, for the
                                          host interface
   ============ ========= ======= ======= =====================================

``clk_core`` must run whenever ``rst_n`` is low, because the reset is
synchronized on its edges. The forwarded clocks are ``clk_core`` passed by
clock gates on every second or fourth edge, so each is high for one
``clk_core`` high phase and low for the rest of its period. At a 50% duty
cycle of ``clk_core`` the high phase is 4.63 ns at 108 MHz and 4.17 ns at
120 MHz, apart from the duty distortion of the block's clock tree. Their
rising edges fall on ``clk_core`` edges, and every ``tp_clk`` rise is also
an ``ldpc_clk`` rise. In the 120 MHz grade the LDPC decoder therefore
runs its port at 60 MHz and the host at 30 MHz, both with the port budgets
of section 3. The LDPC decoder and the host must use the rising edge only:
the LDPC decoder launches its data from ``ldpc_clk`` and the host captures
from ``tp_clk``. The chip needs no synchronizer on either interface.

Inside the block ``clk_core`` reaches its registers within 4.5 ns of the
pin and the divided clocks, the forwarded clock pins included, within
5.0 ns, in both grades, judged with the constraints' 5% late derate. The
latencies of release 3.1's layout gate_02 from the ``clk_core`` pin,
without derates, and the high time at the forwarded clock pins in each
grade are given below (the project's clock report on the release runs'
parasitics). The latencies are the same in both grades.

.. table:: Clock latency and high time, release 3.1 (run gate_02)

   ================================ ============ ============
   Point                            ss (ns)      ff (ns)
   ================================ ============ ============
   ``clk_core`` registers and SRAMs 3.32 to 3.63 1.21 to 1.37
   ``clk_div2`` registers           3.31         1.19 to 1.20
   ``clk_div4`` registers           3.34         1.22
   ``ldpc_clk`` pin                 3.62         1.31
   ``tp_clk`` pin                   3.66         1.34
   ``ldpc_clk`` high time, 108 MHz  4.94         4.71
   ``tp_clk`` high time, 108 MHz    4.93         4.72
   ``ldpc_clk`` high time, 120 MHz  4.47         4.24
   ``tp_clk`` high time, 120 MHz    4.46         4.26
   ================================ ============ ============

With the constraints' 5% late derate, the latest ``clk_core`` register
lies at 3.81 ns and the forwarded clock pins at 3.80 and 3.84 ns at ss.
The Liberty views in ``views/`` carry the arcs from ``clk_core`` to both
forwarded clock pins at each corner.

4.2 Reset
---------

``rst_n`` is active low and may be asserted and released at any time. It is
synchronized on ``clk_core`` inside the block and resets the whole block at
once. The chip must hold it low for at least 8 ``clk_core`` cycles in
either grade, which is 74.1 ns at 108 MHz and 66.7 ns at 120 MHz. The
block has no other reset. The timing at the pins is given below.

.. table:: Reset at the pins

   ==================================================== =================================
   Event                                                Behaviour
   ==================================================== =================================
   ``rst_n`` low                                        ``ldpc_ready``, ``tp_valid`` and
                                                        ``tp_start`` low within 3
                                                        ``clk_core`` edges
   ``rst_n`` low                                        ``ldpc_clk`` and ``tp_clk`` stop
                                                        low within 4 edges
   first ``clk_core`` edge that samples ``rst_n`` high  first rise of both forwarded
                                                        clocks 3 edges later, counting
                                                        that edge
   ==================================================== =================================

A forwarded clock pulse that begins as the synchronized reset falls is
completed, and neither clock rises in reset. Every high pulse of a
forwarded clock is therefore one ``clk_core`` high phase, and a reset only
lengthens a low time. After reset the block drops frame data until a
frame-start packet has been received.

At power-on the synchronizer is unknown until two ``clk_core`` edges have
sampled ``rst_n`` low, so the forwarded clocks can pulse on the first two
edges while the port outputs hold their power-up values. The chip must
hold the LDPC decoder and the host in reset until 3 ``clk_core`` edges
after ``clk_core`` starts with ``rst_n`` low.

5. Modes and scan
=================

The block has two modes, set by static pins as given below. Scan capture is
not a signed-off mode.

.. table:: Modes

   ====== ============= =========== ============================================
   Mode   ``test_mode`` ``scan_en`` Function
   ====== ============= =========== ============================================
   func   0             0           normal operation
   shift  1             1           16 chains shift on ``scan_clk``, reset held
                                    inactive
   ====== ============= =========== ============================================

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. The chains hold
every flop of the block, and no SRAM. On release 3.1's layout gate_02 the
16 chains hold 11,403 scan flops, 708 to 713 each, with no lockup latch,
because every flop hangs below the one clock mux. The 103 spare flops
have their scan data and scan enable tied and stand in no chain. ``rst_n``, ``test_mode``
and ``scan_en`` are static or asynchronous in both modes.

6. Power
========

6.1 Feed points
---------------

The supply nets are ``VDD`` and ``VSS``. The block's power pins are its met5
straps, 1.6 um wide, which run east-west across the whole block with VDD
and VSS alternating every 13.6 um. Met4 straps run north-south below them.
The chip grid uses the same two layers and has none above them, so it can
reach a strap only at its two ends. The met5 straps therefore run out to
the west and east die edges, where the chip's met5 joins them by abutment.
The straps of release 2.0's layout route_11 are given below, from its final
DEF. Every strap runs the whole width of the die, from x = 0 to 3,351.0 um.

.. table:: Met5 straps and feed points, release 2.0 (run route_11)

   ====== ====== ==================== ===========
   Net    Straps First and last       Feed points
                 centre, y (um)
   ====== ====== ==================== ===========
   VDD    86     46.24 to 2,358.24    172
   VSS    87     32.64 to 2,371.84    174
   ====== ====== ==================== ===========

The chip is assumed to join each strap at both ends and nowhere else, 346
points in all, half on each edge, each a 1.6 um square at the die edge. The
points are written by ``make power-sources`` from the final DEF into the
file that the sign-off configuration includes, and the script lists any end
that signal metal cuts off from the edge. On route_11, in the build of the
release runs, it wrote all 172 VDD and 174 VSS points and listed no end
cut off, and the file equalled the committed one.

6.2 Static drop
---------------

The block holds its static IR drop to 3% of the supply on each rail in
both speed grades, counted from the feed points above. The SRAM power model
is scaled with the clock, as given below.

.. table:: SRAM power model

   ============== ============== ===================
   Grade          Each SRAM      Twelve SRAMs
   ============== ============== ===================
   108 MHz        8 mW           96 mW
   120 MHz        8.9 mW         106.8 mW
   ============== ============== ===================

The drops of release 3.1 were measured by its release runs in each grade
(run record signoff_07), at the power of that grade's workload run on its
layout gate_02, and are given below. The worst point of VDD lies on the
FIFO 0 SRAM and that of VSS on the B1 SRAM.

.. table:: Static IR drop, release 3.1, both ends of each strap

   ========= ============== ================= ================= ==========
   Grade     Power          VDD               VSS               Run
   ========= ============== ================= ================= ==========
   108 MHz   127.5 mW       6.26 mV (0.35%)   5.96 mV (0.33%)   gate_02
   120 MHz   141.7 mW       6.96 mV (0.39%)   6.62 mV (0.37%)   gate_02
   ========= ============== ================= ================= ==========

The drops of release 2.0 were measured by its release runs in each grade
(run record signoff_03), at the power of that grade's workload run on
route_11, and are given below. Release 3.0 read the same 0.48% and
0.53% on the same grid (run record signoff_06).

.. table:: Static IR drop, release 2.0, both ends of each strap

   ========= ============== ================= ================= ==========
   Grade     Power          VDD               VSS               Run
   ========= ============== ================= ================= ==========
   108 MHz   179.8 mW       8.60 mV (0.48%)   8.26 mV (0.46%)   route_11
   120 MHz   199.9 mW       9.56 mV (0.53%)   9.18 mV (0.51%)   route_11
   ========= ============== ================= ================= ==========

The choice of feed points rests on the drops of release 1.0 at 108 MHz
below. They were measured by the release
run of the sign-off command on route_09, at the power of its workload run
(181.1 mW at tt_025C_1v80). The SRAM power rests on the typical Liberty
view and the SRAM power model, so every drop is an estimate.

.. table:: Static IR drop, release 1.0 at 108 MHz

   ================================ ================= ================= ==========
   Feed points                      VDD               VSS               Run
   ================================ ================= ================= ==========
   both ends of each strap          8.61 mV (0.48%)   8.27 mV (0.46%)   route_09
   both ends, straps at the core    8.24 mV (0.46%)   8.01 mV (0.44%)   route_06
   edge (345 points)
   west ends only                   28.8 mV (1.60%)   27.1 mV (1.51%)   route_06
   each met5 pin along its length   0.955 mV (0.05%)  0.982 mV (0.05%)  route_06
   ================================ ================= ================= ==========

The first row is the assumption above. The route_06 rows were measured by
the sign-off IR check alone, on the layout before the straps reached the
die edges: the second with both ends of each strap, the third with the west
ends alone, and the fourth with every met5 pin fed along its whole length,
as the sign-off run of route_06 assumed by default.

The worst points lie on the SRAMs. Both edges are needed to keep the
block's share small. The block is one level, so the whole 3% is its own,
but drops in the chip grid up to the strap ends add to it. With both ends
fed on release 1.0's layout route_09 at 108 MHz, about 2.5% of the supply
was left for the chip's share if the whole path is to stay within 3%. On
release 2.0's layout about 2.5% is left at 108 MHz and 2.47% at 120 MHz,
and on release 3.1's 2.65% at 108 MHz and 2.61% at 120 MHz.

6.3 SRAM clocks and accesses
----------------------------

From release 3.1 each SRAM's ``clk0`` passes a clock gate that opens only
in the cycles of an access, so the macro sees a clock edge only when
``csb0`` is low. The chip's own power model of the macros can take the
access shares below, which the ``workload`` run of the testbench gives
over its 174,220 ``clk_core`` cycles after reset (``make power-shares``).
The sign-off power model of the requirements counts a fixed 8.0 mW per
macro at 108 MHz and 8.9 mW at 120 MHz whatever the accesses, and the
macros' own view counts 13.8 pJ on every ``clk0`` edge, so the sign-off
figures follow the gated edges but not the selects.

.. table:: SRAM accesses on the workload

   ==================== ======== =============== ======================
   SRAM                 Accesses Share of cycles Writes of the accesses
   ==================== ======== =============== ======================
   B0                   8,901    5.11%           68.8%
   B1                   8,900    5.11%           68.8%
   B2                   8,907    5.11%           68.7%
   B3                   8,939    5.13%           68.7%
   B4                   8,879    5.10%           68.8%
   B5                   8,896    5.11%           68.8%
   B6                   8,881    5.10%           68.8%
   B7                   8,871    5.09%           68.9%
   B8                   8,856    5.08%           68.9%
   F0 (video)           1,442    0.83%           50.0%
   F1 (audio)           2,072    1.19%           50.0%
   F2 (data and status) 888      0.51%           50.0%
   ==================== ======== =============== ======================

The frame banks are each accessed in about 5.1% of the cycles, in turn, by
the writer's column writes, the lane's row reads and write-back and the
parser's column reads. The unit FIFOs are written by the parser and read
for the transport port, one word in each direction.

7. SRAM antenna model
=====================

The kit's LEF of ``sky130_sram_2kbyte_1rw1r_32x512_8`` states no antenna
data, so an antenna check that reads it judges no net into an SRAM. The
flow and sign-off therefore read a run-time copy of that LEF in which every
input pin has an antenna gate area of 0.06 um2 (the Makefile's rule for the
SRAM LEF).

The real gate area behind each pin was read from the kit's SPICE netlist of
the macro, which is extracted from its layout. Each data, mask, address,
chip select and write enable input drives only the D input of one input flop
(``sky130_fd_bd_sram__openram_dff``), whose first stage is one nfet and one
pfet. Each clock input drives one inverter. No input reaches a diffusion, so
the pins have no diode inside the macro. The figures are given below.

.. table:: Gate area behind the SRAM inputs

   ====================== ===== ====================== ============
   Pins                   Count Gate W (um),           Gate area
                                L = 0.15 um            (um2)
   ====================== ===== ====================== ============
   data and control       57    nfet 1.0, pfet 3.0     0.600
   clocks                 2     nfet 0.36, pfet 1.12   0.222
   ====================== ===== ====================== ============

The first row holds ``din0``, ``wmask0``, ``addr0``, ``addr1``, ``csb0``,
``csb1`` and ``web0``, and the second ``clk0`` and ``clk1``.

The antenna ratio divides the connected metal area by the gate area, so
0.06 um2 makes the check 10 times stricter than the real gate on the 57
inputs and 3.7 times stricter on the clocks. The figure is kept. The wiring
inside the macro from each pin to its flop is stated in neither LEF and is
not counted. The factor of 3.7 or more leaves room for it, but that wiring
has not been measured.

8. Hand-off views
=================

``make views`` builds the views below from the final layout and checks
them: the constraints are read back with the same slack through all 71
ports, and the abstract and the three timing models are read back by
OpenROAD. The Weathervane-DMX hand-off views document in ``views/`` gives
how each is made. The small views are committed in ``views/``, and
sign-off compares them with a fresh build. The large ones are rebuilt by
``make views`` and listed with their checksums in the release notes.

.. table:: Hand-off views

   ========= ============================================================ ===========
   View      Content                                                      Kept in
   ========= ============================================================ ===========
   GDS       routed layout, merged with the cell and SRAM layouts, pins   build
             on metal
   LEF       abstract with signal pins, the met5 supply straps and        ``views/``
             obstructions on met1 to met5
   Liberty   functional timing at the pins for ss, tt and ff, with arcs   ``views/``
             from ``clk_core`` to the forwarded clocks; SRAM figures rest
             on a typical-only view (estimates)
   netlist   final gate-level Verilog, with and without the physical-only build
             cells
   SPEF      parasitics of the final layout at the three corners          build
   SDC       constraints of the functional mode of each grade (``func``   ``views/``
             at 108 MHz, ``func_120`` at 120 MHz) and of ``shift``, with
             every value resolved
   pin order the table of section 2.2                                     ``views/``
   ========= ============================================================ ===========

The exit-criteria reports give setup and hold slack for each ordered pair
of clocks and the crossing skew at ss and ff in both modes. They are made
once with each grade's functional constraints (``make exit-report`` and
``make exit-report-120``) and handed over with the views. On release 3.1's
layout gate_02, with the release runs' parasitics, every report passes in
both grades. The worst slack of each ordered pair of functional clocks in
func mode is given below. Setup is worst at ss and hold at ff, and hold is
the same in both grades.

.. table:: Exit-criteria slack, release 3.1 (run gate_02)

   ============ ============ ================ ============ ==========
   Launch       Capture      Setup at ss,     Setup at ss, Hold at ff
                             108 MHz (ns)     120 MHz (ns) (ns)
   ============ ============ ================ ============ ==========
   ``clk_core`` ``clk_core`` 1.095 (estimate) 0.288        0.095
   ``clk_core`` ``clk_div2`` 2.150            1.280        0.244
   ``clk_core`` ``clk_div4`` 2.611            1.796        0.298
   ``clk_div2`` ``clk_core`` 2.390            1.492        0.271
   ``clk_div2`` ``clk_div2`` 12.588           10.792       0.199
   ``clk_div2`` ``ldpc_clk`` 7.197            5.401        0.544
   ``clk_div4`` ``clk_core`` 3.372            2.474        0.531
   ``clk_div4`` ``clk_div4`` 31.938           28.345       0.261
   ``clk_div4`` ``tp_clk``   18.658           15.065       0.502
   ``ldpc_clk`` ``clk_div2`` 5.263            3.467        1.281
   ``tp_clk``   ``clk_div4`` 17.561           13.968       0.393
   ============ ============ ================ ============ ==========

Crossing flop pairs lie within 0.12 ns of skew for every clock pair at both
corners, against the limit of 0.7 ns. In shift mode, which both grades
share, ``scan_clk`` keeps 15.560 ns of setup at ss (an estimate, through
an SRAM). The reports of the release layout are kept in
``runs/reports/``.

9. Status
=========

The block is signed off as release 3.1, the layout gate_02 built at
commit 69a8a2c, in both speed grades. The release runs of the sign-off
command at 108 MHz and at 120 MHz, rebuilt from a clean clone with the
lock compared, end in SIGNOFF PASS with the workload power goals met
(127.5 against 170.0 mW and 141.7 against 189.0 mW), and the project's
scan shift simulation, clock and exit-criteria reports at both grades,
four-state run, floorplan and scan check, pin comparison with release
3.0, spare report, load shares and power breakdown pass on the same
layout (run record signoff_07). The static IR drop of release 3.1 is
0.35% at 108 MHz and 0.39% at 120 MHz (section 6). The RTL holds one RS
lane. The SRAMs have a typical-only timing view, so their timing, their
power and the IR drop stay estimates. Release 3.0 and earlier remain
signed off under their own notes. The compact derivative C1.0 is signed
off in its own outline (section 10).

10. Compact derivative
======================

Release C1.0 is the same block in a smaller outline for a chip without
room for the full one: the netlist, function, SRAMs, speed grades, pins,
pin order and hand-off views of release 3.1, laid out again. It has its
own sign-off configurations (``signoff/weathervane_dmx_compact.toml`` at
108 MHz and ``signoff/weathervane_dmx_compact_120.toml`` at 120 MHz), with
the same constraints as the product's grades, and its own views in
``views/compact``. ``make signoff-compact`` builds and judges it.

10.1 Abstract
-------------

The derivative's abstract differs from the product's in its size and in
the places of its east and south pins, as given below. Every pin keeps its
edge, layer, shape, direction and its place in the pin order of section
2.2, and ``make pins-check LAYOUT=compact`` holds the built views to
release 3.1's.

.. table:: Abstract of the compact derivative

   ==================== ================================= =================================
   Item                 Product (release 3.1)             Compact derivative (C1.0)
   ==================== ================================= =================================
   die                  3,351.0 x 2,393.6 um, 8.021 mm2   3,038.66 x 2,170.56 um, 6.596 mm2
   core                 3,312.00 x 2,355.52 um            2,999.66 x 2,132.48 um
   clock, reset, test   west edge, 73.78 to 79.22 um      the same
   pins
   LDPC pins            west edge, 760.58 to 778.26 um    the same
   scan pins            south edge, 327.75 to 356.27 um   south edge, 117.75 to 146.27 um
   transport pins       east edge, 598.74 to 624.58 um    east edge, 504.74 to 530.58 um
   met5 straps          86 VDD and 87 VSS, 0 to 3,351.0   78 VDD and 78 VSS, 0 to 3,038.66
                        um                                um
   ==================== ================================= =================================

Positions are pin centres along the edge from its south or west end. The
south pins moved west, because the B8 SRAM covers their old places in the
smaller outline, and the transport pins moved south, into the mouth of the
narrower south channel.

10.2 Feed points
----------------

The met5 straps run the whole width of the die, as on the product, and
the chip joins each at both ends: 156 points per supply, VDD straps from
y = 46.24 to 2,140.64 um and VSS straps from 32.64 to 2,127.04 um, at
x = 0.8 and 3,037.86 um. ``make power-sources LAYOUT=compact`` writes them
into ``signoff/power_sources_compact.toml`` from the final DEF.

10.3 Static drop and clocks
---------------------------

The derivative keeps the product's grid, layers and pitch on its own
outline, with fewer and shorter straps for the same current, and its
drops stay well under the 2% at which the grid would be widened. They
were measured by its release runs (run record signoff_08) at the power of
each grade's workload run on its layout compact_02, and are given below.

.. table:: Static IR drop, compact derivative, both ends of each strap

   ========= ============== ================= ================= ==========
   Grade     Power          VDD               VSS               Run
   ========= ============== ================= ================= ==========
   108 MHz   127.2 mW       5.35 mV (0.30%)   5.39 mV (0.30%)   compact_02
   120 MHz   141.5 mW       5.95 mV (0.33%)   5.99 mV (0.33%)   compact_02
   ========= ============== ================= ================= ==========

Its clock arrivals are given in the Weathervane-DMX design specification,
section 7.6. The latest ``clk_core`` register lies at 3.595 ns at ss
(3.775 ns with the late derate), the forwarded pins at 3.877 ns derated at
most, and crossing pairs within 0.243 ns. The exit-criteria slack of each
ordered pair of functional clocks in func mode is given below, from the
derivative's exit reports at both grades on its release runs' parasitics.

.. table:: Exit-criteria slack, compact derivative (run compact_02)

   ============ ============ ================ ============ ==========
   Launch       Capture      Setup at ss,     Setup at ss, Hold at ff
                             108 MHz (ns)     120 MHz (ns) (ns)
   ============ ============ ================ ============ ==========
   ``clk_core`` ``clk_core`` 1.270 (estimate) 0.372        0.061
   ``clk_core`` ``clk_div2`` 2.760            1.890        0.298
   ``clk_core`` ``clk_div4`` 2.674            1.859        0.337
   ``clk_div2`` ``clk_core`` 2.169            1.271        0.318
   ``clk_div2`` ``clk_div2`` 13.618           11.822       0.222
   ``clk_div2`` ``ldpc_clk`` 7.300            5.504        0.515
   ``clk_div4`` ``clk_core`` 2.781            1.883        0.290
   ``clk_div4`` ``clk_div4`` 30.740           27.147       0.280
   ``clk_div4`` ``tp_clk``   18.453           14.860       0.501
   ``ldpc_clk`` ``clk_div2`` 6.359            4.563        1.232
   ``tp_clk``   ``clk_div4`` 16.655           13.062       0.455
   ============ ============ ================ ============ ==========

10.4 Status
-----------

The derivative is signed off as release C1.0, the layout compact_02 built
at commit 364247f, in both speed grades. Both release runs of the sign-off
command, from a clean clone with the lock compared, end in SIGNOFF PASS
with the die area goal met (6,595,594 against 6,600,000 um2) and the
workload power goals met (127.2 against 170.0 mW and 141.5 against
189.0 mW), and the project's checks pass on the same layout (run record
signoff_08). Release 3.1 stays the product's signed-off layout, and the
same RTL, netlist and function stand behind both.
