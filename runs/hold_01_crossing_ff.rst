..
   ==========================================================================
   hold_01_crossing_ff.rst : crossing hold at ff on int_04 and int_05
   ==========================================================================

===========================================================
Run hold_01: clk_core to clk_div2 hold at ff on two layouts
===========================================================

1. Layouts
==========

The hold from ``clk_core`` to ``clk_div2`` at ff in functional mode read
0.168 ns on run int_04 and 0.233 ns on run int_05, two layouts of the same
netlist that differ only in how the pins were written (run record
layout_01_release_3.0). Run int_04 was rebuilt from its commit, 87e3a3e,
with ``make gds`` in a build folder of its own, at the repository's thread
settings (eight layout threads), in 582 s. No checksum of its DEF was recorded, so it was
matched on the record's figures. The table below compares the two
layouts.

.. table:: The two layouts

   ====== ======= ================= ================ ======= =========== ============
   Run    Commit  Pins              Final DEF sha256 Cells   Cell area   Trim's hold
                                                             (um2)       at ff (ns)
   ====== ======= ================= ================ ======= =========== ============
   int_04 87e3a3e placed by centre  ef768814f841     104,029 940,755     0.168
   int_05 c87e406 written as shapes ef879c542f79     103,223 937,499     0.233
   ====== ======= ================= ================ ======= =========== ============

The cell count and area of the rebuilt int_04 equal its row in
``runs/runs.csv``, and the trim's own hold session read the recorded
0.168 ns. Both layouts were then extracted in the same way, with the views'
rule (``scripts/views/extract.tcl``, the kit's min rules at ff and max
rules at ss). On int_05 those files equal the 108 MHz release run's
parasitics apart from the date line. ``make exit-report`` passed at ss and
ff in both modes on both layouts. Its int_05 reports equal those in
``runs/reports/exit``. On int_04 it gave 0.168 ns for this pair and
0.102 ns within ``clk_core``, against the hold slack of 0.1017 ns in the
sign-off record taken on int_04. The paths were read with
``report_checks -format full_clock_expanded`` in a session of the exit
report's layout script (``scripts/layout_timing.tcl``).

2. Paths
========

The pair has 33 hold endpoints on both layouts. Fourteen are data inputs
of the LDPC port registers, fourteen are their asynchronous resets, and
five are scan data inputs (SCD), where chain 0 enters the port registers
from the scan pin or from a ``clk_core`` register.
The constraints hold ``scan_en`` low in functional mode, but the SCD hold
check of the scan flop has no condition, so these five are timed as
crossings. The worst slack of each group is given below.

.. table:: Worst hold slack by endpoint pin, functional mode (ns)

   ============= ======= ========= ====== ====== ====== ======
   Launch to     Pin     Endpoints int_04 int_05 int_04 int_05
   capture                         ff     ff     ss     ss
   ============= ======= ========= ====== ====== ====== ======
   core to div2  SCD     5         0.168  0.233  0.562  0.790
   core to div2  D       14        0.436  0.608  1.501  2.132
   core to div2  RESET_B 14        1.235  0.992  3.348  2.697
   div2 to core  D       101       0.288  0.299  1.174  1.256
   div2 to core  SCD     5         0.415  0.409  1.440  1.290
   ============= ======= ========= ====== ====== ====== ======

Here core stands for ``clk_core`` and div2 for ``clk_div2``.

The worst paths from ``clk_core`` to ``clk_div2`` at ff on each layout are
listed in the next table. Launch is the clock's early arrival at the
launching register, or for ``scan_in[0]`` the mean ``clk_core`` arrival
against which the scan pins are budgeted. Capture is the late arrival at
the capturing register, through the divider gate and the ``clk_div2``
tree. The requirement is the 0.050 ns hold uncertainty less the
reconvergence credit, plus the library hold time, so that the slack is
launch plus data less capture less requirement.

.. table:: Worst hold paths from clk_core to clk_div2 at ff, with derates (ns)

   ====== ====================================== ==================== ====== ===== ======= =========== =====
   Run    Startpoint                             Endpoint             Launch Data  Capture Requirement Slack
   ====== ====================================== ==================== ====== ===== ======= =========== =====
   int_04 ``scan_in[0]``                         ``skid[8]`` SCD      1.213  0.216 1.296   -0.036      0.168
   int_04 ``u_config_regs.services_field[48]``   ``skid[4]`` SCD      1.200  0.238 1.295   -0.054      0.197
   int_04 ``u_config_regs.next_services[8]``     ``skid_full`` SCD    1.201  0.231 1.295   -0.107      0.244
   int_04 ``u_deinterleaver.frame_services[49]`` ``byte_data[5]`` SCD 1.199  0.257 1.295   -0.112      0.273
   int_04 ``u_deinterleaver.byte_accept``        ``skid_full`` D      1.200  0.493 1.295   -0.038      0.436
   int_05 ``scan_in[0]``                         ``skid[8]`` SCD      1.210  0.283 1.268   -0.008      0.233
   int_05 ``u_deinterleaver.frame_services[9]``  ``skid[7]`` SCD      1.202  0.252 1.265   -0.057      0.246
   int_05 ``u_config_regs.next_services[8]``     ``byte_ptype`` SCD   1.202  0.226 1.266   -0.105      0.267
   int_05 ``u_config_regs.next_services[48]``    ``byte_erasure`` SCD 1.202  0.225 1.264   -0.104      0.267
   int_05 ``u_deinterleaver.byte_accept``        ``ldpc_ready`` D     1.208  0.630 1.266   -0.036      0.608
   ====== ====================================== ==================== ====== ===== ======= =========== =====

Endpoints are registers of ``u_ldpc_port``. In the other direction the
worst path on int_04 runs from ``u_ldpc_port.byte_data[3]`` to
``u_deinterleaver.cfg_data[3]`` (launch 1.172, data 0.406, capture 1.312,
requirement -0.023, slack 0.288 ns), and on int_05 from
``u_ldpc_port.byte_data[0]`` to ``u_deinterleaver.cfg_data[0]`` (1.144,
0.467, 1.333, -0.022, 0.299 ns).

3. Clock paths
==============

Both crossings leave the clock mux and the west trunk buffer
(``clock_trunk_west``) together, so the reconvergence credit is
0.034 ns at ff. The clock paths of the skid registers and of their
west-strip launch registers are compared below at ff, as arrivals at the
output of each stage with the derates of the hold check.

.. table:: Clock paths at ff, arrival after each stage (ns)

   =================== ============================================= ===== ============================================ =====
   Stage               int_04                                        ns    int_05                                       ns
   =================== ============================================= ===== ============================================ =====
   **clk_div2, late**
   mux and trunk       ``mux2_8``, ``clock_trunk_west`` (clkbuf_16)  0.354 the same cells                               0.352
   balance padding     ``clock_pad9793`` clkdlybuf4s50_2,            1.067 ``clock_pad9910`` clkdlybuf4s50_1,           0.960
                       ``clock_pad9794`` clkdlybuf4s50_1                   ``clock_pad9912`` clkdlybuf4s25_2,
                                                                           ``clock_pad9915`` clkbuf_2
   divider gate        ``u_div2_gate`` sdlclkp_4                     1.185 the same cell                                1.062
   divided tree        inv_8, one clkinv_16 leaf for 26 loads        1.294 buf_12, inv_16, inv_16 leaves                1.265
   register pins       25 registers                                  1.295 25 registers                                 1.264
                                                                     to                                                 to
                                                                     1.297                                              1.268
   **clk_core, early**
   mux and trunk       ``mux2_8``, ``clock_trunk_west``              0.321 the same cells                               0.319
   balance padding     ``clock_pad9716`` clkdlybuf4s50_2,            0.742 ``clock_pad9852`` clkdlybuf4s50_2,           0.737
                       ``clock_pad17324`` clkbuf_1                         ``clock_pad9858`` clkbuf_1
   west tap            ``clock_tap_west`` clkbuf_16                  0.928 the same cell                                0.890
   tap tree            clkbuf_16, clkinv_8, clkinv_16 leaf           1.198 buf_16, buf_16, buf_12 leaf                  1.201
   =================== ============================================= ===== ============================================ =====

The trunk, the west tap and the west tap's padding kinds are the same on
both layouts. What differs is the divided tree and its padding. The tree
builder gave ``clk_div2`` two levels below its gate on int_04 and three on
int_05, and the trim took most of the difference out of the delay cells
before the gate (1.853 ns of them on int_04 and 1.623 ns on int_05, at ss with the
late derate). The trim's log gives the trees at ss with the late derate as
follows.

.. table:: Trim at ss, tree means with the late derate (ns)

   ============================================ ====== ======
   Figure                                       int_04 int_05
   ============================================ ====== ======
   target                                       3.583  3.553
   ``clk_div2`` tree (aim 0.10 before target)   3.480  3.437
   west tap tree                                3.545  3.558
   ``clk_div2`` ahead of the west tap           0.065  0.121
   ============================================ ====== ======

The trim aims the ``clk_div2`` tree 0.10 ns before the target and the
other trees at it, and the target follows the latest tree without its
delay cells. The ``clk_div2`` tree ended 0.003 ns before its aim on int_04
and 0.016 ns before it on int_05. The west tap ended 0.038 ns before the
target on int_04 and 0.005 ns after it on int_05, and the target itself
moved by 0.030 ns. The lead of ``clk_div2`` over its west-strip neighbours
therefore moved by 0.056 ns at ss between two runs of one netlist. At ff
it is the 0.030 ns by which the skid registers lie later on int_04
(capture less launch +0.095 ns against +0.063 ns).

4. Cause
========

The reported spread of 0.065 ns is on one path, and it lies in the data,
not in the clocks. On both layouts the worst path is the scan input
``scan_in[0]`` into ``u_ldpc_port.skid[8]``, the first register of
chain 0. Its pin buffer ``scan_in_buffer_0`` sits at the south edge
(x = 327.75 um), and the net runs about 1 mm to the register at the west
edge. On int_05 the antenna repair after global routing
(``flow/post_global_route.tcl``) put a diode and a repeater on that net
beside the register. On int_04 the repair left that net as routed. The two
reports read:

::

   int_04
     1    0.0987    0.2041    0.1622    1.3868 ^ scan_in_buffer_0/X (sky130_fd_sc_hd__buf_4)
                    0.2200    0.0414    1.4282 ^ u_ldpc_port.skid[8]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)
   int_05
     2    0.1093    0.2279    0.1829    1.4028 ^ scan_in_buffer_0/X (sky130_fd_sc_hd__buf_4)
                    0.2322    0.0240    1.4267 ^ antbuf14262/A (sky130_fd_sc_hd__buf_6)
     1    0.0028    0.0207    0.0660    1.4928 ^ antbuf14262/X (sky130_fd_sc_hd__buf_6)
                    0.0207    0.0001    1.4928 ^ u_ldpc_port.skid[8]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)

The repeater adds 0.066 ns, and the heavier load of the diode and the
route adds 0.021 ns in the pin buffer, while the wire to the repeater is
0.017 ns faster than the wire to the register. The data path grows by
0.067 ns. The clocks nearly cancel. The capture clock of
``skid[8]`` is 0.028 ns earlier on int_05, and its library hold time is
0.028 ns larger, because the repeater gives SCD a slew of 0.021 ns against
0.220 ns. The mean ``clk_core`` arrival moved by 0.003 ns.

The other thin paths of the pair are chain hops, where a ``clk_core``
register's output is wired straight to the scan input of a port register
as chain 0 runs through the west strip. With no logic between them, their
margin is the wire, the hold time and the skew. The chain order follows
placement and differs between the layouts, and the 0.030 ns of extra skew
on int_04 comes from where the trim left the trees (section 3). No functional crossing sets
the figure. The worst data input keeps 0.436 ns on int_04 and 0.608 ns on
int_05, and the reverse direction 0.288 and 0.299 ns.

No fix was made. Both layouts meet hold at both corners with the 0.050 ns
uncertainty.

5. Release 3.1
==============

The clock gates of release 3.1 change the trees that meet at this
crossing, so the points below must be read after every trim, on the views'
extraction, at ff in functional mode.

* The registers on both sides of the crossing in the west strip
  (``u_config_regs.next_services`` and ``services_field``,
  ``u_deinterleaver.frame_services``, ``byte_accept``, ``cfg_data``,
  ``w_req_data`` and ``mark_valid``) hang today on the west tap's tree,
  which the trim keeps after the ``clk_div2`` tree that launches and
  captures against them. The configuration registers and the writer are on
  the list of groups to gate. A gate moves its registers onto a tree of
  its own, which the trim aims at the target like any other. A gated
  launch tree that lands earlier than the west tap takes the difference out
  of the ``clk_core`` to ``clk_div2`` margin (0.197 ns on the first chain
  hop of int_04), and a gated capture tree that lands later takes it out of
  the ``clk_div2`` to ``clk_core`` margin (0.288 ns on int_04).
* The trim alone moved the lead of ``clk_div2`` over the west tap from
  0.065 to 0.121 ns at ss between two runs of one netlist. A gated tree
  can land as far from the west tap, in either direction.
* The hold figure of the pair is set by the five SCD endpoints, which the
  antenna repair and the chain order move by 0.065 ns between runs. The
  figure must be read by endpoint pin, so that a functional path or a hop
  from a gated register that falls below the scan entry is seen.
* A gate enable must not start on ``clk_div2``. The exit report would show
  such a path from ``clk_div2`` to ``clk_core`` ending at the gate's latch.

6. Not checked
==============

* Sign-off's slack check was not run on the rebuilt int_04. Its hold was
  matched through the exit report and the record's sign-off hold slack.
* The ``clk_div4`` crossings and shift mode were judged by the exit
  report's verdicts only, and their paths were not traced.
* The 120 MHz constraints were not read. Hold does not depend on the
  period, and the sign-off record gave int_04 the same hold slack at both
  grades.
* The antenna repair's choice between the two nets was not traced further
  than the final layouts. The routes of ``scan_in_buffered_0`` on the two
  layouts were not compared layer by layer.
