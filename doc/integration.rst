..
   ==========================================================================
   integration.rst : chip integration notes for Weathervane-DMX
   ==========================================================================

==================================
Weathervane-DMX integration notes
==================================

1. Block
========

Weathervane-DMX is one hard block per chip, built for sky130hd at 108 MHz as
a single flat level named ``weathervane_dmx``. It takes the byte stream of
the LDPC decoder on its west edge and sends transport units to the host
interface on its east edge. Its behaviour at the ports is defined in the
Weathervane-DMX interface datasheet, and its design in the Weathervane-DMX
design specification. The main figures are given below. Layout figures come
from the routed run route_03, measured by the flow's own extraction, and not
yet from the sign-off run.

.. table:: Block figures

   ======================== ===========================================
   Item                     Value
   ======================== ===========================================
   die                      3,351.0 x 2,393.6 um (1.4:1), 8.02 mm2
   core                     3,312.00 x 2,355.52 um, 7.80 mm2
   utilization              54.9% of the core after routing
   cells                    73,072 after synthesis, 82,714 after
                            routing, and twelve 512 x 32 SRAMs
   RS lanes                 1
   routing layers           met1 to met5, power on met4 and met5
   corners                  ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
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
met2. The ``clk_div2`` divider is placed beside ``ldpc_clk`` and the
``clk_div4`` divider beside ``tp_clk``.

2.2 Pin order
-------------

The written pin order is below. It follows the pin placement script in the
flow, which places each group as one ordered run within its span. The
coordinates will come from the LEF view, which has not been built yet.

.. table:: Pin order by group

   ================ =================================================================
   Group            Pins, in order
   ================ =================================================================
   clock and reset  ``clk_core`` (lowest on the west edge), ``rst_n``, ``scan_clk``,
                    ``test_mode``, ``scan_en``
   scan             ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]``
                    and so on to ``scan_in[15]``, ``scan_out[15]``
   LDPC port        ``ldpc_block_end``, ``ldpc_clk``, ``ldpc_data[0]`` to
                    ``ldpc_data[7]``, ``ldpc_erasure``, ``ldpc_ptype``,
                    ``ldpc_ready``, ``ldpc_valid``
   transport port   ``tp_clk``, ``tp_data[0]`` to ``tp_data[7]``, ``tp_ready``,
                    ``tp_service[0]`` to ``tp_service[5]``, ``tp_start``,
                    ``tp_type[0]``, ``tp_type[1]``, ``tp_valid``
   ================ =================================================================

3. Port timing
==============

Port budgets count from the forwarded clock at its pin, as listed below.
Every port is assumed to be driven by ``sky130_fd_sc_hd__buf_4`` and loaded
with 10 fF.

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

In shift mode every port, the data ports included, is held to 30% of the
40 ns period of ``scan_clk``.

4. Clocks and reset
===================

4.1 Clocks
----------

The chip provides two clocks at the southwest corner, and the block
provides two forwarded clocks, as listed below.

.. table:: Clocks at the pins

   ============ ========= ============== =====================================
   Pin          Direction Frequency      Use
   ============ ========= ============== =====================================
   ``clk_core`` in        108 MHz        every function, from the chip clock
                                         generator
   ``scan_clk`` in        25 MHz         scan shift, asynchronous to the rest
   ``ldpc_clk`` out       54 MHz         clock of the LDPC port, for the LDPC
                                         decoder
   ``tp_clk``   out       27 MHz         clock of the transport port, for the
                                         host interface
   ============ ========= ============== =====================================

``clk_core`` must run whenever ``rst_n`` is low, because the reset is
synchronized and the dividers are cleared on its edges. The forwarded clocks
are divided on the block from ``clk_core`` and leave it at the latency of
their port registers. Their rising edges fall on ``clk_core`` edges, and
every ``tp_clk`` rise is also an ``ldpc_clk`` rise. The LDPC decoder must
launch its data from ``ldpc_clk`` and the host must capture from ``tp_clk``.
The chip needs no synchronizer on either interface.

Inside the block ``clk_core`` reaches its registers within 4.5 ns of the
pin and the divided clocks within 5.0 ns. The latencies of run route_03
from the ``clk_core`` pin are given below. The Liberty view will carry the
signed-off figures.

.. table:: Clock latency, run route_03

   ============================ ============== ==============
   Point                        ss (ns)        ff (ns)
   ============================ ============== ==============
   ``clk_core`` registers       3.97 to 4.37   1.58 to 1.73
   ``clk_div2`` registers       4.78           1.75
   ``clk_div4`` registers       4.34           1.63
   ``ldpc_clk`` pin             5.08           n/a
   ``tp_clk`` pin               4.69           n/a
   ============================ ============== ==============

The ``clk_core`` range at ss runs from the first percentile of registers to
the latest one.

4.2 Reset
---------

``rst_n`` is active low and may be asserted and released at any time. It is
synchronized on ``clk_core`` inside the block and resets the whole block at
once. The chip must hold it low for at least 8 ``clk_core`` cycles. The
block has no other reset. The timing at the pins is given below.

.. table:: Reset at the pins

   ==================================================== =================================
   Event                                                Behaviour
   ==================================================== =================================
   ``rst_n`` low                                        ``ldpc_ready``, ``tp_valid`` and
                                                        ``tp_start`` low within 3
                                                        ``clk_core`` edges
   ``rst_n`` low                                        ``ldpc_clk`` and ``tp_clk`` stop
                                                        low within 5 edges
   first ``clk_core`` edge that samples ``rst_n`` high  first rise of both forwarded
                                                        clocks 3 edges later, counting
                                                        that edge
   ==================================================== =================================

A forwarded clock that is high when the reset arrives finishes its high
time, and neither rises in reset. Every high pulse of a forwarded clock
therefore lasts exactly half its period, and a reset only lengthens a low
time. After reset the block drops frame data until a frame-start packet
has been received.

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
every flop of the block, and no SRAM. ``rst_n``, ``test_mode`` and
``scan_en`` are static or asynchronous in both modes.

6. Power
========

The supply nets are ``VDD`` and ``VSS``. The block's power pins are its met5
straps, which run east-west across the block, with met4 straps running
north-south below them. The chip grid connects to the met5 straps from
above.

The block holds its static IR drop to 3% of the supply on each rail,
counted from its met5 pins, with each SRAM counted at 8 mW. The block is one
level, so this whole share is its own. Drops in the chip grid above it add
to it and must be budgeted by the chip.

7. Hand-off views
=================

The Makefile is to build the views below from a clean checkout. Every
routed run so far has left the GDS, the final netlist, one SPEF and the
final constraints in the flow's results. The LEF and Liberty views have no
build target yet, and no target collects the views for hand-off.

.. table:: Hand-off views

   ========= ============================================================
   View      Content
   ========= ============================================================
   GDS       routed layout, merged with the cell and SRAM layouts
   LEF       abstract with pins, power pins and obstructions
   Liberty   timing at the pins, one file for each corner, with SRAM
             figures that rest on a typical-only view (estimates)
   netlist   final gate-level Verilog, scan chains included
   SPEF      parasitics of the final layout, for each extraction corner
   SDC       constraints for the modes func and shift
   ========= ============================================================

The timing reports of the sign-off run and this document's pin order are
handed over with them.

8. Status
=========

The block is not signed off. The RTL holds one RS lane, and the ten
testbench runs pass on it. The layout has been placed, clock-tree built and
routed (run route_03) with no router DRC violation, no routing overflow, a
setup slack of 0.45 ns at ss and a hold slack of 0.087 ns at ff, all by the
flow's own extraction. No full sign-off run has been recorded, and no IR
drop figure. The SRAMs have a typical-only timing view, so their timing
stays an estimate after sign-off as well. Each item that misses its target
will stand in the project's pending list, with its figure, until it is
met.
