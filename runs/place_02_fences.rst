..
   ==========================================================================
   place_02_fences.rst : unit fences and the reset release
   ==========================================================================

==========================================
Runs place_02 to place_04: fences and reset
==========================================

1. Fences
=========

Run ``place_02`` put each bank slice in a fence along its SRAM's data
pins, the LDPC port with the clk_div2 divider at the LDPC pins, the writer
(deinterleaver and configuration registers) beside them in the west strip,
and the transport port with the clk_div4 divider at the transport pins.
Each fence is sized from its cells' area at half density. The RTL had
changed to 127,775 cells by then.

Slack fell to -2.25 ns. The worst path ran inside the transport port, and
its repair buffers stood outside the fence, since buffers join no group:

::

   u_transport_port._338_/Y (sky130_fd_sc_hd__nor2_1)
   rebuffer16911/X (sky130_fd_sc_hd__buf_2)
   ...
   -2.25   slack (VIOLATED)

The fences now guide global placement only and are removed before the
resizer (``flow/release_fences.tcl``). Run ``place_03`` did so.

2. Reset release
================

With the fences released, run ``place_03`` still missed by 2.20 ns. The
path ran from the reset synchronizer at the southwest corner to the
clk_div4 divider at the east edge, which is cleared through D:

::

   Startpoint: u_clock_reset.u_reset_sync.stage_2$_DFF_P_
   Endpoint: u_clock_reset.u_div4.gen_quarter.divided$_DFF_P_
   -2.20   slack (VIOLATED)

The release crossed the die through 30 buffers. Timing repair at the
placement stage (``place_03r``) reduced this to -1.83 ns only. Run
``place_04`` moved the synchronizer into a fence in the middle of the
north channel, the centre of the registers that it clears. The gate that
holds the reset off in test mode stayed at the corner, pulled there by
the test_mode pin, so the release still crossed the die twice (-1.92 ns).
Run ``place_05`` put that gate in the synchronizer's fence too, found by
tracing the synchronizer's output.

The table below compares the runs on the 127,775-cell netlist.

.. table:: Placement with fences, 127,775 cells

   ========== ========================================== ======== =========
   Run        Change                                     WNS (ns) TNS (ns)
   ========== ========================================== ======== =========
   place_02   fences kept through repair                 -2.25    -42.64
   place_03   fences released before repair              -2.20    -56.09
   place_03r  place_03 with placement timing repair      -1.83    -29.62
   place_04   synchronizer in the middle of the channel  -1.92    -18.30
   ========== ========================================== ======== =========

3. Not checked
==============

The reset is still released within one clk_core cycle to every register
of the die. A clock tree balanced to 4 ns does not help that path, so it
is to be watched after the tree is built.
